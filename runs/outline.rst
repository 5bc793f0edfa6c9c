Core outline from the first layout
==================================

The outline was first set to 205.2 x 306.7 um from the synthesized cell area
alone. Utilization counts standard cells, taps and macros over the core, on
the placed scan netlist before any repair. The first layout of the full RTL
(46,400 cells) reached 53.0% there, because the scan swap adds 0.073 um2 to
each flop, the taps add 13,247 cells and timing-driven placement sizes the
cells up by 6%. That is within the point that the floorplan check allows, but
a point above the plan.

.. code-block:: text

   4_scan_stitch.def: core 205.2 x 306.7 um, utilization 53.0% (cells and taps 9052 um2, macros 24298 um2), 23 macros, 2228 pins
   floorplan check passed

We sized the core again for 52% from that area, 33,350 um2 over 0.52, or
64,130 um2, at 2:3 and on the 2.16 um grid that lines the rows and the M4 and
M5 tracks up with the macro pins. That gives 207.36 x 308.88 um (ratio 1.49)
inside a 4.32 um margin, and a die of 216.00 x 317.52 um.

.. list-table::
   :header-rows: 1

   * - core (um)
     - area (um2)
     - cells and taps (um2)
     - utilization
   * - 205.20 x 306.72
     - 62,939
     - 9,052
     - 53.0%
   * - 207.36 x 308.88
     - 64,049
     - 9,223
     - 52.3%

The second line comes from the RTL of the placement runs, whose stitched
placement passes ``make check_floorplan``. The three SRAM rows start at 4.32,
90.72 and 177.12 um, and the north band above them is 52.1 um tall. It holds
the 33.6 um register files with 4.6 um of rows below them and 13.9 um above.
