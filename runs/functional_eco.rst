Functional ECO: programmable grant caps (release 1.1)
=====================================================

Release 1.1 adds ``GRANT_CAPS`` to the routed database of release 1.0 as a
functional ECO. The RTL, testbench, cases and models change only in a copy
under ``build/eco`` that make patches from ``eco/``; ``make final`` still
rebuilds 1.0's database from the same files. The figures below come from the
ECO build of commit ``6a9f4eb`` (``make eco_final``, final DEF sha256
``93ab230c6728f1bf...``) and its sign-off run ``signoff run
signoff/rx_deaggregator_eco.toml -j 8 --record``, unless a row names another
run.

How the change reaches the database
-----------------------------------

The patched RTL is synthesized with the release's script. The synthesized
netlist has none of what the layout added to 1.0's netlist, so
``flow/eco_structure.tcl`` reads that from 1.0's routed database (13,676 scan
flops with their scan sources, 5 lockup latches, 16 scan outputs, 772 clock
gate copies clocking 8,832 pins, and the two clock muxes rebuilt as AO22) and
``scripts/eco_scan_netlist.py`` writes it into the patched netlist. Gates of
the new netlist are renamed with an ``eco`` prefix, since the two synthesis
runs number different cells alike. The layout tool's netlist update then
keeps every cell whose signal the new netlist still needs:

.. code-block:: text

   [INFO ECO-0020] Of 61469 inputs of registers, blocks and output ports 82 get another signal.
   561 gates of the new netlist come, 13 signals are mended by a few gates, 124 inputs of gates
   move. The solver proved 6771 nets equal and gave up on 1.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 28 come, 0 go, ...
   [INFO ECO-0023] Of 72926 cells 80 go and 890 come; 48 pins of cells that stay change nets;
   1376 nets have other pins.

The net that the solver gave up on was mended by gates from the new netlist;
sign-off's ``equiv`` and ``rtl`` prove the result equal to the patched RTL.
The 28 new registers (12 of ``GRANT_CAPS``, 16 registered cap comparisons in
the allocator) become SDFH scan flops. Each takes the clock leaf of the
nearest flop on a leaf buffer of its own clock and follows that flop in its
chain, so chains 5, 9 and 10 grow to 875, 857 and 905 flops. The cells of the
release are locked while the new ones are legalized (0.1 s, largest move
3.4 um), and only the 1,395 nets whose pins changed lose their wires and are
routed again.

.. figure:: ../doc/images/eco.png

   Cells that the ECO added (890 gates and buffers, 28 scan flops) and the 80
   gates that it removed, over the routed block (``make eco_picture``).

Size of the ECO
---------------

The goals were set before the first sign-off run of the ECO configuration,
from the patched netlist: synthesis gives 46,856 cells and 13,712 registers,
against 45,530 and 13,684 for release 1.0, so the patch's logic is about
1,326 cells where the two runs differ. ``cells_added`` may reach 2,000 (that
size and half again for repair and the scan and clock hookup),
``cells_moved`` must stay 0 because the release's cells are locked, and
``nets_rerouted`` may reach 4,000 (about three nets for each added cell,
since the router also rewires neighbours of changed nets).

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - first ECO build
     - final ECO build
   * - ``cells_added``
     - at most 2,000
     - 1,536
     - 918
   * - ``cells_removed``
     - none
     - 106
     - 106
   * - ``cells_resized``
     - none
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 4,000
     - 2,817
     - 1,607

The first ECO build's figures come from ``signoff run ... --only
lock,frozen,goals`` (``build/signoff/eco_frozen``). The removed cells are
counted by the check as 106 and listed as 80 placement changes; the 80 are
the gates named in the configuration. Of its 1,536 added cells,
619 were hold buffers: with the release's 10 ps margin the repair padded 609
endpoints of release 1.0 that already met hold ("609 endpoints meet hold too
narrowly for coupling and variation"). The repair now runs with a margin just
under zero, which leaves them alone and still mends any new endpoint that
fails, and the stage checks every endpoint against 10 ps afterwards.

Timing before and after
-----------------------

Worst slack in ps at each mode and corner, from the sign-off ``slack`` check
of release 1.0 (``runs/signoff.csv``, build of ``67ee83f``'s flow) and of the
final ECO build.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, SS
     - +13.7
     - +13.7
     - +24.3
     - +24.7
   * - func, TT
     - +81.0
     - +81.0
     - +16.2
     - +15.7
   * - func, FF
     - +113.5
     - +113.5
     - +3.0
     - +2.9
   * - shift, SS
     - +226.6
     - +84.0
     - +29.7
     - +29.7
   * - shift, TT
     - +434.6
     - +338.0
     - +17.3
     - +17.3
   * - shift, FF
     - +544.3
     - +477.3
     - +10.1
     - +10.1

Setup in the functional mode stays on the issue outputs, and hold moves by
0.5 ps at most. In the shift mode the reset pin drives the logic directly,
against a 1,000 ps bound, and its path through the next-cycle cap comparison
into the ``below_cap`` registers is now the worst setup path (+84.0 ps at
SS). Functional hold at FF (+2.9 ps) stays as thin as in release 1.0, on the
same frame-input paths; the repair's margin just under zero leaves it so.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - attempt
     - what was seen
     - fix
   * - the synthesized netlist as it is, into 1.0's database
     - 12,557 register inputs would get another signal, the scan pins among
       them, and the update stopped (ECO-0017) because the new netlist leaves
       ``scan_in`` unread
     - the scan structure of the database goes into the new netlist
   * - with scan, without the clock structure
     - 12,547 register inputs changed: 692 clock gate copies removed, 7,538
       clock pins moved back to the RTL's 80 gates, the clock mux rebuilt as
       OA222
     - the gate copies with their registers and the AO22 muxes go into the
       new netlist too; then no clock pin moves
   * - gates of the new netlist under their synthesized names
     - six new cells took names of removed 1.0 cells, were taken for locked
       ones and left off the site grid (DPL-0033)
     - the new netlist's gates are renamed; a cell of the release is one
       with its old name, master and place
   * - the cap comparison written directly in the grant choice
     - -306.7 ps at SS after repair, from ``active_cap[2]`` through a 34-load
       inverter and the comparator into the allocator's priority chain
       (``cumulative[63]``), which had 133 ps of slack in 1.0
     - the comparison is registered a cycle ahead from the next unused
       count, state and caps (``below_cap``, 16 flops); the routed repair
       then starts at -188.9 ps and reaches +12.9 ps in two rounds, by the
       flow's own extraction
   * - the chain trace at stitching
     - chain 3 broke at an inverter pair of the hold repair
     - the trace passes through buffers and inverters
   * - ``[frozen]`` except with patterns for added cells and fill
     - ``eco*`` and ``FILLER_*`` matched no change; the 80 removed gates
       failed placement
     - additions are not changes for the check; the removed gates are
       listed by name, from ``build/eco/reports/removed_cells.txt``
   * - the repair with the release's hold margin
     - 619 hold buffers on endpoints of 1.0
     - a margin just under zero, and a check of 10 ps after it

The incremental global route of the 1,395 changed nets reported an overflow
of 3 before its rerouting passes, and detailed routing finished with no
violation; the router's last report gives no figure for the overflow after
those passes. Sign-off's ``power`` gives 229.3 mW on the workload (229.2 mW
for release 1.0) and ``ir`` 1.47% on VDD, from ``signoff run ... --only
power,ir --record`` (``build/signoff/eco_power``): the full run had named
the workload run wrongly for the copy's bench (its name drops the case
folder's path, ``test=workload,cases=``), and failed both checks on that.

The run table gains a row for each release. Slack and cell area come from
the sign-off runs; the DRC count is the router's and sign-off's (0). Release
1.0's overflow is the 94 gcell edges that its global route left one track over
after repair (``8_global_route.congestion_after_repair.rpt``), and its
utilization the routed figure of the README; the ECO's overflow is the 3 above,
and its utilization (54.6%) the flow's report after its repair, before fill.

Not checked
-----------

The netlist update's solver gave up on one net, which rests on sign-off's
equivalence proof. The write that a core reset cuts short (review row G5) has
no bench run. The ECO's own floorplan check leaves out the two items that
belong to the stitched placement (utilization against 52% and the pin-to-pin
chain trace); the scan flush covers the chains.
