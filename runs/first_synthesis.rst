First synthesis of the full RTL
===============================

We synthesized the RTL of commit ``2fba881`` at the specified 1.0 GHz and the
slow corner, with ``make synth``. The same RTL fed every later run of these
records. The netlist keeps every register under its
RTL name, which adds constant and duplicate registers that a free synthesis
would drop.

The run met the clock by synthesis's own estimate of the layout, with 6 ps to
spare, and proved each of its steps. Its notes are kept with the Tools
document (Log excerpts). The SLVT count of the synthesis script reads:

.. code-block:: text

   standard cells 46928, SLVT 5780 (12.3%)

.. list-table::
   :header-rows: 1

   * - cells
     - LVT
     - SLVT
     - area (um2)
   * - flip-flops
     - 12,407
     - 1,101
     - 3,940
   * - clock gates
     - 80
     - 0
     - 21
   * - logic
     - 28,661
     - 4,679
     - 3,370
   * - all standard cells
     - 41,148 (87.7%)
     - 5,780 (12.3%)
     - 7,330
   * - macros
     - 23
     -
     - 23,804 (Liberty area)

The SLVT share stays under the 28% allowed without any cell barred, so the
synthesis script only counts it and fails above the limit. By the estimate
the latest paths run in the release engine, from the source of a release step
to the slot select of the next one, and the issue outputs, from the issue
register through one inverter to the port, come next.

After the scan swap, placement and port buffers the block holds 53,732
standard cells without taps, against the plan's 48,000 placed cells, before
the clock tree and hold repair add their buffers. ``STARTS_PER_BEAT`` is still
4 in this run.

Earlier states of the same RTL gave 46,400 and 46,644 cells, so the count
moves by about 1% between such edits.
