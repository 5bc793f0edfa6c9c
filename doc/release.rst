Release 1.0
===========

Release 1.0 of rx_deaggregator is commit ``49fdbb6`` (tag ``1.0``). Its
routed build, made by ``make final`` from that commit's files, gives SIGNOFF
PASS in ``signoff run signoff/rx_deaggregator.toml`` and in the same run with
``--release``, and ``make signoff`` from a clean checkout passes. The figures
are in the README and in ``runs/signoff.csv``.

RTL and size
------------

The RTL was frozen at commit ``2fba881`` with a die of 216.00 x 317.52 um
(``die_area_um2`` 68,584, goal at most 69,000) and a core of 207.36 x 308.88
um. Two changes followed, each with its reason in its commit. The grant
allocator caps the grants of idle sources (``77a8a81``), which mends a defect
that let idle sources starve a busy one, and the issue-port registers hold
complements (``7fd7506``), prompted by the sign-off timing report of the
issue outputs. Apart from simulation-only checks the RTL is unchanged since
``7fd7506``, and the outline is unchanged. Release 1.1's RTL is that RTL with
``eco/grant_caps_rtl.patch``, and release 1.2 has the same RTL as release 1.1.

The cell count stays near 46,000 at synthesis. With ``STARTS_PER_BEAT`` at 3
and 2 synthesis gave 51,136 and 51,026 cells, because the descriptor FIFO
that they need outweighs the descriptor lanes they save. The routed block
holds 59,656 standard cells (without taps and fillers) and 23 macros. The
function is not cut to reach a size.

Pictures
--------

``make pictures BUILD_NAME="routed build of 67ee83f"`` draws five pictures of
the routed build of ``67ee83f``'s flow into ``doc/images``. The routed layout
(``routed.png``, drawn by ``scripts/layout_picture.tcl`` from
``build/flow/final/rx_deaggregator.def``) is the one in the README. The
floorplan (``floorplan.png``, with the macros named, halos, pin groups and M7
straps) and the ``core_clk`` tree coloured by level with the clock gates
marked (``clock_tree.png``) are shown in ``doc/integration.rst``. Two maps show
where the cells and wires crowd. The placement density (``density.png``, from
``5_detail_place``, 5 um bins) counts the macros as full, and the global-route
congestion (``congestion.png``, from the routes stored in ``8_global_route``,
2.28 um bins) is OpenROAD's heat map of the router's routes.

Hand-off views
--------------

Every view is rebuilt from committed files by make. The text views are kept
in ``views/``, and sign-off's ``rebuilt`` check holds them equal to a fresh
build. The netlists, parasitics, DEF and GDS are built into ``build/`` only,
since the repository keeps no layout data.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/flow/final/rx_deaggregator.gds`` (copy in ``build/views``)
     - ``make final``, then ``make views``
   * - LEF abstract
     - ``views/rx_deaggregator.lef``
     - ``make views views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make views views_commit``
   * - SDC of the functional and shift modes, as signed off
     - ``views/rx_deaggregator_func.sdc``, ``views/rx_deaggregator_shift.sdc``
     - ``make views views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/skew_schedule.csv``
     - ``make views views_commit``
   * - scan chain list
     - ``views/scan_chains.txt``
     - ``make views views_commit``
   * - Verilog netlist, without and with physical cells
     - ``build/views/rx_deaggregator.v``, ``build/views/rx_deaggregator.pg.v``
     - ``make views``
   * - SPEF at SS, TT and FF
     - ``build/views/rx_deaggregator_SS.spef`` and the others
     - ``make views``
   * - DEF
     - ``build/views/rx_deaggregator.def``
     - ``make views``

``doc/integration.rst`` describes each view, the clock pins and their
latencies, the port budgets, the scan hookup, the power and the IR share for
the adapter top.

What the releases leave open is listed under `Open points`_.

Release 1.1
===========

Release 1.1 is the ECO build of commit ``ccecfe9``, on which ``make signoff``
from a clean checkout gave SIGNOFF PASS for both configurations and passed
every own check on both databases. Its figures in the README come from the
ECO build of commit ``6a9f4eb``. It adds the ``GRANT_CAPS`` register, which
makes the grant allocator's two caps programmable (``doc/interface.rst``,
Registers and Caps and starvation), as a functional ECO on the routed database
of release 1.0. Its RTL, testbench, case and model changes are the patches in
``eco/``, which make applies to a copy under ``build/eco``. ``flow/eco.mk``
synthesizes the copy and brings the changed logic into 1.0's database with its
cells locked. The ECO added 918 cells (28 of them new scan flops), removed 80
dead gates, moved no cell of 1.0 and routed 1,607 nets again. Ports, pins,
outline, the placement of every cell of 1.0 and the clock tree are kept, as
the ``[frozen]`` table of ``signoff/rx_deaggregator_eco.toml`` checks against
1.0's routed DEF. The record of the ECO is ``runs/functional_eco.rst``.

At its reset values ``GRANT_CAPS`` holds 32 and 4, and the block grants as
release 1.0 does. Three scan chains are longer (5, 9 and 10: 875, 857 and 905
flops), so chains 9 and 10 now return each bit inverted; the longest chain is
unchanged.

.. figure:: images/eco.png
   :width: 60%

   The ECO of release 1.1, drawn by ``make eco_picture`` from
   ``build/eco/final/rx_deaggregator.def`` against release 1.0's DEF. Most of
   the 890 added cells and 28 scan flops sit beside the grant allocator,
   between the first SRAM row and the register files, as do the 80 removed
   gates. The few cells at the register files are buffers that the repair put
   behind the new tie cells.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/eco/final/rx_deaggregator.gds`` (copy in ``build/views_1.1``)
     - ``make eco_final``, then ``make eco_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/1.1/rx_deaggregator.lef``
     - ``make eco_views eco_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/1.1/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make eco_views eco_views_commit``
   * - SDC of the functional and shift modes
     - ``views/1.1/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make eco_views eco_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/1.1/skew_schedule.csv``
     - ``make eco_views eco_views_commit``
   * - scan chain list
     - ``views/1.1/scan_chains.txt``
     - ``make eco_views eco_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_1.1/``
     - ``make eco_views``

Release 1.2
===========

Release 1.2 is the recovery build of commit ``301bf71``, which the clean
``make signoff`` below rebuilt with the same DEF. It has release 1.1's
function, RTL and testbench, and spends less power and area at the same
timing. ``flow/recovery.mk`` builds it as stages on 1.1's routed database:

- 225 hold and scan-path delay cells that hold no longer needs are removed.
- 3,669 logic cells take their LVT twin and 4,580 a smaller drive, where setup
  keeps 30 ps and hold 20 ps by the flow's extraction.
- Each scan chain ends on a lockup latch.
- Six delay cells are put in at frame inputs.

No cell of 1.1 moves. Power at the workload falls from 229.31 to 228.44 mW and
standard-cell area from 10,261.9 to 10,153.7 um2, against goals of at most
229.03 mW and 10,154 um2 that were set from the analysis before the first
recovery run was judged. The ``[frozen]`` table of
``signoff/rx_deaggregator_recovery.toml`` holds ports, pins, pin order,
outline, logic up to sizes and buffers, placement and clock tree to 1.1's
routed DEF. The record, with the analysis that set the goals, is
``runs/power_recovery.rst``.

The scan interface changes: ``scan_in`` may change only after the falling edge
of ``scan_clk``, and ``scan_out`` changes after the falling edge
(``doc/integration.rst``, Release 1.2). The chains keep release 1.1's lengths
and polarities.

The clock tree check that judges every clock pin of an offset group (from
``5aeb790``) finds 13 of release 1.2's 1,038 issue-register clock pins more
than 15 ps off their plan, the worst at -136.0 ps against -120 ps, all on two
issue leaves that timing repair downsized. Release 1.2 therefore misses the
schedule tolerance, which ``signoff/pending`` lists, and is no longer counted
as signed off.

.. figure:: images/recovery.png
   :width: 60%

   The recovery of release 1.2, drawn by ``make recovery_picture`` from
   ``build/recovery/final/rx_deaggregator.def`` against release 1.1's DEF. The
   3,669 cells swapped to LVT (light blue) lie mostly in the north band and
   around the register files, the 4,580 smaller drives (blue) along the
   channels between the SRAM columns, and the 225 removed delay cells (green)
   beside the SRAM write paths and the frame input. The 22 added cells (red)
   are the tail latches and the frame-input delay cells.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/recovery/final/rx_deaggregator.gds`` (copy in
       ``build/views_1.2``)
     - ``make recovery_final``, then ``make recovery_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/1.2/rx_deaggregator.lef``
     - ``make recovery_views recovery_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/1.2/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make recovery_views recovery_views_commit``
   * - SDC of the functional and shift modes, the shift mode from
       ``constraints/release_1.2/shift.sdc``
     - ``views/1.2/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make recovery_views recovery_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/1.2/skew_schedule.csv``
     - ``make recovery_views recovery_views_commit``
   * - scan chain list, with the tail latches
     - ``views/1.2/scan_chains.txt``
     - ``make recovery_views recovery_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_1.2/``
     - ``make recovery_views``

Release 2.0
===========

Release 2.0 is the 1.1 GHz grade of the block: ``core_clk`` at 909 ps with
release 1.1's function, in release 1.2's outline and with its ports, pins,
pin order and scan interface, so the adapter top can take either grade. It is
a new implementation from synthesis, built by the stage scripts of release
1.0 with the grade's own settings (``flow/grade_1100.tcl``), constraints
(``constraints/release_2.0``) and skew schedule
(``flow/grade_1100_skew_schedule.csv``), by ``flow/grade.mk``. Its build needs
none of the 1.x databases, and its sign-off configuration,
``signoff/rx_deaggregator_1100mhz.toml``, holds ports, pins, pin order and
outline to release 1.2's routed DEF. The record, with the analysis of release
1.2 at 909 ps that set the plan and the four builds, is
``runs/speed_grade.rst``.

What differs from release 1.2 inside the block:

- Synthesis works to 909 ps, and placement sees the skew schedule's offsets
  as ideal latency, so the paths into the early-clocked issue registers are
  built for the time that the tree gives them.
- Every issue and ``credit_ready`` register is placed at its pin's height in
  the east band, since the pins now come from release 1.2's abstract. The
  issue branch has leaves of 16 registers under four taps, and the core reset
  synchronizer's second stage rides on it.
- The chains are stitched with a lockup latch at each tail and rebuilt from
  whole clock leaves after the tree: 16 chains of 847 to 867 flops, whose
  lengths and polarities the integration notes list.

Release 1.0, 1.1 and 1.2 stay the 1.0 GHz grade and build as before.

.. figure:: images/2.0/routed.png
   :width: 50%

   The routed layout of release 2.0 (``make grade_pictures``, from
   ``build/grade/final/rx_deaggregator.def``).

.. figure:: images/2.0/clock_tree.png
   :width: 60%

   The ``core_clk`` tree of release 2.0 by level, from the same DEF. The issue
   branch runs up the east edge from the clock mux at mid-height, its four
   taps feeding leaves of 16 registers beside the pins.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/grade/final/rx_deaggregator.gds`` (copy in
       ``build/views_2.0``)
     - ``make grade_final``, then ``make grade_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/2.0/rx_deaggregator.lef``
     - ``make grade_views grade_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/2.0/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make grade_views grade_views_commit``
   * - SDC of the functional and shift modes, from
       ``constraints/release_2.0``
     - ``views/2.0/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make grade_views grade_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/2.0/skew_schedule.csv``
     - ``make grade_views grade_views_commit``
   * - scan chain list, with the tail latches
     - ``views/2.0/scan_chains.txt``
     - ``make grade_views grade_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_2.0/``
     - ``make grade_views``

Release 2.1
===========

Release 2.1 is release 2.0 with 94 clusters of spare cells placed into its
free sites, for a functional fix after the base layers are fixed: 1,974 cells
(188 scan flops, 1,598 gates and 188 tie cells), 226.1 um2 or 2.09% of the
standard-cell area. Nothing of release 2.0 moved, was removed or resized,
and its function, constraints, clock tree and timing are release 2.0's. The
plan is the specification's Spare cells part, the stage ``flow/spare_cells.tcl``
run by ``make spares_final`` (``flow/spares.mk``) on release 2.0's
routed database, and the record ``runs/spare_cells.rst``. Its sign-off
configuration, ``signoff/rx_deaggregator_spares.toml``, takes the grade's
limits unchanged and holds ports, pins, pin order, outline, placement, clock
tree, logic and netlist to release 2.0's routed DEF, with the spares excepted
by name. The integration notes (Release 2.1, spare cells) say how a
metal-only change uses them.

The stage places a spare only where release 2.0's M2 leaves the router room
to reach its pins, and takes back a round of routing that moved any wire of
release 2.0; in the build of ``f0015f0`` no wire of release 2.0 moved and the
router rerouted only the 94 tie nets.

Release 2.1 is not signed off. Its sign-off run in the clean ``make signoff``
of ``f0015f0`` passes 30 checks, frozen, equivalence, slack, DRC and LVS
among them, and misses one goal: power is 256.2184 mW against at most
256.2135 mW, release 2.0's power plus the planned leakage, because the tie
wires add switching power to their neighbours (+0.0052 mW). It stands in
``signoff/pending`` and under `Open points`_.

.. figure:: images/2.1/spares.png
   :width: 60%

   The spare cells of release 2.1 over the block (``make spares_picture``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/spares/final/rx_deaggregator.gds`` (copy in
       ``build/views_2.1``)
     - ``make spares_final``, then ``make spares_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/2.1/rx_deaggregator.lef``
     - ``make spares_views spares_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/2.1/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make spares_views spares_views_commit``
   * - SDC of the functional and shift modes, from
       ``constraints/release_2.0``
     - ``views/2.1/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make spares_views spares_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/2.1/skew_schedule.csv``
     - ``make spares_views spares_views_commit``
   * - scan chain list, with the count of spare flops outside the chains
     - ``views/2.1/scan_chains.txt``
     - ``make spares_views spares_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_2.1/``
     - ``make spares_views``

Release 2.2
===========

Release 2.2 is release 2.1 with ``STATUS`` bit 1, ``frames_dropped``, a sticky
bit that any of the six drop counters' events sets and a write of 1 clears
(interface document, Registers; integration notes, Release 2.2:
frames_dropped). It is made from 14 spare cells of cluster ``c84`` (a scan flop,
12 gates and the tie-high cell) by metal and via changes alone: every cell and
filler of release 2.1 keeps its master and place, the outline, pins, supply
grid, constraints and clock tree are release 2.1's, and the flop is a new sink
of the ``core_clk`` leaf ``clock_leaf_167`` and joins scan chain 7, which then
holds 866 flops. The function is ``eco/frames_dropped/rtl.patch`` on release
2.0's patched RTL, the plan is the specification's Metal-only changes part
(``runs/metal_eco_plan.rst``), the stage is ``flow/metal_eco.mk`` and the
record is ``runs/metal_eco.rst``. Its configuration,
``signoff/rx_deaggregator_metal_eco.toml``, takes the grade's limits
unchanged, holds ports, pins, pin order, outline, base layers, the clock tree
(the flop excepted) and every layer from V7 up to release 2.1's DEF, and sets
the change's goals.

The stage routes the 14 new nets and the 14 nets of release 2.1 whose pins
change in a scratch session with every other routed net held as special
wires, and splices their wiring into the edited database, so no other net
moves: the build of ``387fa67``'s stage (final DEF ``be9aab28...``) reroutes
28 nets, the plan's count.

Release 2.2 is not signed off. Its sign-off run gives SIGNOFF OPEN and passes 31 checks, frozen,
equivalence against the resynthesized patched RTL, slack, power (256.2204
mW against at most 256.2229), DRC, LVS, mutants and the six planted faults
among them, and misses one goal: ``cells_added`` reads 1 against at most 0
although no instance was added, since the figure counts one of the used
spares as added. It stands in ``signoff/pending`` and under `Open points`_.
The own checks pass (spare check with the used list, slack within 2 ps of
release 2.1's in every mode and corner, ECO floorplan, clock tree, cells and
the scan flush of 16 chains).
The clock tree check that judges every clock pin (from ``5aeb790``) finds two
SRAM clock pins of slice 1 at -33.0 ps against the macros' plan of -50 ps, as
in releases 2.0 and 2.1, which ``signoff/pending`` lists.

.. figure:: images/2.2/metal_eco.png
   :width: 60%

   Release 2.2's used spares and routed nets over the block (``make
   metal_eco_picture``); ``images/2.2/metal_eco_detail.png`` shows cluster
   ``c84``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/metal_eco/final/rx_deaggregator.gds`` (copy in
       ``build/views_2.2``)
     - ``make metal_eco_final``, then ``make metal_eco_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/2.2/rx_deaggregator.lef``
     - ``make metal_eco_views metal_eco_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/2.2/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make metal_eco_views metal_eco_views_commit``
   * - SDC of the functional and shift modes, from
       ``constraints/release_2.0``
     - ``views/2.2/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make metal_eco_views metal_eco_views_commit``
   * - skew schedule, planned and measured at each corner
     - ``views/2.2/skew_schedule.csv``
     - ``make metal_eco_views metal_eco_views_commit``
   * - scan chain list, chain 7 with the new flop
     - ``views/2.2/scan_chains.txt``
     - ``make metal_eco_views metal_eco_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_2.2/``
     - ``make metal_eco_views``

Release 2.3
===========

Release 2.3 is release 2.2's function with four faults of the RTL mended,
built anew from synthesis with the grade's stages in release 2.2's outline and
pins, and with release 2.1's 94 spare clusters placed on it. A request beyond
its grant no longer takes a credit that another source holds as a grant, a
frame whose TLPs end at a beat's end may carry one beat of padding, the
descriptor FIFO below four starts per beat drains at ``STARTS_PER_BEAT`` a
cycle across frames, and the simulation checks are off in shift mode. The
mends are the patches of ``eco/corrected`` on release 2.2's patched copy, each
with its bench runs and planted faults, the stages are ``flow/corrected.mk``,
the configuration is ``signoff/rx_deaggregator_corrected.toml`` and the record
is ``runs/corrected.rst``.

The release's skew schedule (``flow/corrected_1100_skew_schedule.csv``) keeps
the grade's groups at the offsets of its own tree, macros -55 ps, issue
registers -124 ps and the reset release -120 ps, and a trim on the routed
database (``flow/clock_trim.tcl``) moves single macro buffers to other tree
nets until every macro pin lies within 15 ps of the plan. From this release
``make signoff`` builds release 2.0's routed DEF, whose outline and pins the
release keeps, and release 2.3, and signs off release 2.3; releases 1.0 to 2.2
build and sign off with ``make signoff`` at ``5fd97d2``, whose stages and
patches stay in the tree.

Release 2.3 is signed off. The clean ``make -j2 signoff`` of ``f0476be``
(fresh clone, empty HOME) rebuilt release 2.0's DEF ``6814434d...`` and
release 2.3's final DEF ``576fefe1...``, gave SIGNOFF PASS with 31 checks
passing and ``lock``, ``antenna`` and ``levels`` not applicable, and passed
every own check: the clock tree (insertion 335.3 ps, skew 34.8 ps, every
clock pin inside its group's tolerance, the worst macro pin 11.9 ps and the
worst issue register 9.7 ps off the plan), hold buffers 2.60%, SLVT 25.42%,
the spare check, the floorplan checks and the scan flush of 16 chains
(``runs/clean_signoff.txt``). Setup is +10.1 ps at func SS and hold +11.6 ps
at FF, power at the workload 255.63 mW and standard-cell area 11,090 um2.
The release's first sign-off run had failed on two faults of the project's
tests, both mended before the clean run (``runs/corrected.rst``).

.. figure:: images/2.3/routed.png
   :width: 60%

   Release 2.3, routed (``make corrected_pictures``, workspace build of
   ``d766da2``); ``images/2.3/clock_tree.png`` shows its ``core_clk`` tree.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/corrected_spares/final/rx_deaggregator.gds`` (copy in
       ``build/views_2.3``)
     - ``make corrected_final``, then ``make corrected_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/2.3/rx_deaggregator.lef``
     - ``make corrected_views corrected_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/2.3/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make corrected_views corrected_views_commit``
   * - SDC of the functional and shift modes, from
       ``constraints/release_2.0``
     - ``views/2.3/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make corrected_views corrected_views_commit``
   * - skew schedule, planned and measured at each corner, with each
       group's worst clock pin
     - ``views/2.3/skew_schedule.csv``
     - ``make corrected_views corrected_views_commit``
   * - scan chain list
     - ``views/2.3/scan_chains.txt``
     - ``make corrected_views corrected_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_2.3/``
     - ``make corrected_views``

Release 2.4
===========

Release 2.4 is release 2.3 with a fifth mend, built anew from synthesis in
the same way. The release engine kept one turn for all sources and classes,
so a source whose reads went ahead while the posted queue was full drew the
turn back to itself and the source after it, and the other sources' frames
were not released for thousands of cycles. The engine now keeps a turn for
each class, and the last pick keeps its turn only in the classes whose queues
had room when it took the turn or that it has been picked for since
(specification, Release engine and slot tracker). The mend is
``eco/corrected/4_source_turn.patch``, with the bench run ``source_turn``, a
planted fault and ``make source_turn_before``; the record is
``runs/source_turn.rst``.

Three changes to the flow came with the new layout. The reset synchronizers
are kept as written in synthesis, so that their test-mode muxes stay gates
that the functional mode's case analysis holds (``kept_wrappers``). The
release's skew plan (``flow/release_2.4_skew_schedule.csv``) gives the offsets
that its tree builds, macros -55 ps, issue registers -112 ps and the reset
release -104 ps, while placement, repair and the tree builder keep aiming at
release 2.3's offsets (``skew_targets_file``). A stage on the trimmed
database (``flow/long_wires.tcl``) gives a weak buffer that drives a net
routed longer than 250 um a stronger one. The clock trim now moves two macro
buffers of one leaf together where one alone leaves the other worse, and
keeps the other groups and the latest sink within their bounds.

Release 2.4 is signed off. The clean ``make -j2 signoff`` of ``b351461``
(fresh clone, empty HOME) rebuilt release 2.0's DEF ``6814434d...`` and
release 2.4's final DEF ``89787aab...``, gave SIGNOFF PASS with 31 checks
passing and ``lock``, ``antenna`` and ``levels`` not applicable, and passed
every own check: the clock tree (insertion 321.2 ps, skew 33.1 ps, every clock
pin inside its group's tolerance, the worst macro pin 9.4 ps and the worst
issue register 10.5 ps off the plan), hold buffers 2.97%, SLVT 25.07%, the
spare check, the floorplan checks and the scan flush of 16 chains
(``runs/clean_signoff.txt``). Setup is +6.7 ps at func SS, on the issue bus's
outputs, and hold +11.6 ps at FF; power at the workload is 255.08 mW and
standard-cell area 11,224 um2. The clean run of ``b0a6398`` on the same DEF
had failed ``record`` alone, because ``runs/signoff.csv`` held release 2.3's
figures; ``--record`` on the bench and exceptions checks renewed them.

Release 2.3 builds and signs off with ``make signoff`` at ``15c21d7``; its
views stay in ``views/2.3``.

.. figure:: images/2.4/routed.png
   :width: 60%

   Release 2.4, routed (``make corrected_pictures``, workspace build of final
   DEF ``89787aab...``); ``images/2.4/clock_tree.png`` shows its ``core_clk``
   tree.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rebuilt by
   * - GDS
     - ``build/corrected_spares/final/rx_deaggregator.gds`` (copy in
       ``build/views_2.4``)
     - ``make corrected_final``, then ``make corrected_views``
   * - LEF abstract, with ``SYMMETRY X``
     - ``views/2.4/rx_deaggregator.lef``
     - ``make corrected_views corrected_views_commit``
   * - Liberty timing models, functional mode, SS, TT and FF
     - ``views/2.4/rx_deaggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make corrected_views corrected_views_commit``
   * - SDC of the functional and shift modes, from
       ``constraints/release_2.0``
     - ``views/2.4/rx_deaggregator_func.sdc``, ``_shift.sdc``
     - ``make corrected_views corrected_views_commit``
   * - skew schedule, planned and measured at each corner, with each
       group's worst clock pin
     - ``views/2.4/skew_schedule.csv``
     - ``make corrected_views corrected_views_commit``
   * - scan chain list
     - ``views/2.4/scan_chains.txt``
     - ``make corrected_views corrected_views_commit``
   * - netlists, SPEF at SS, TT and FF, DEF
     - ``build/views_2.4/``
     - ``make corrected_views``

Targets and results by release
==============================

Release 1.0's figures come from ``make final`` at ``67ee83f``, 1.1's from the
ECO build of ``6a9f4eb``, 1.2's from the recovery build of ``301bf71`` (final
DEF sha256 ``7ce4c8e9...``) and 2.0's from the grade build of ``83086eb``
(final DEF sha256 ``6814434d...``, sign-off run ``signoff run
signoff/rx_deaggregator_1100mhz.toml -j 10 --record``, own checks ``make
grade_checks``; record ``runs/speed_grade.rst``). Each has its sign-off run
with ``--record`` (in ``runs/signoff.csv``, for 1.2 ``signoff run
signoff/rx_deaggregator_recovery.toml -j 10 --record``) and its own checks
(``make recovery_checks`` for 1.2). The clean ``make signoff`` of ``8e791f9`` (Clean sign-off, below) gave the same figures. Release 2.1's figures follow the table, and release
2.2's stand in the README.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0
     - 1.1 (ECO)
     - 1.2 (recovery)
     - 2.0
     - run
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks pass
     - SIGNOFF PASS, 32 checks pass
     - SIGNOFF PASS, 32 checks pass (31 in the run that wrote the record)
     - SIGNOFF PASS, 31 checks pass
     - recorded runs; the clean ``make signoff`` gave SIGNOFF PASS for all
       four (30, 31, 31 and 31 checks, ``lock`` not applicable in a clone)
   * - power at the workload, of which the macros take 176.6 mW in every
       release (an estimate, the Liberty figure plus the power that the
       specification states for each macro)
     - goal of 1.2 at most 229.03 mW (1.1 less the estimated gains)
     - 229.2 mW
     - 229.31 mW
     - 228.44 mW (-0.86 mW)
     - 256.21 mW at 1.1 GHz (232.9 mW per GHz, 1.2: 228.4), macros 193.9 mW
       with the stated 1.1 times
     - sign-off ``power``, ``goals``
   * - standard-cell area
     - goal of 1.2 at most 10,154 um2
     - 10,173.3 um2
     - 10,261.9 um2
     - 10,153.7 um2 (-108.2 um2)
     - 10,841.6 um2
     - sign-off ``placement``, ``goals``
   * - size of the change
     - added at most 2,000 (1.1) or 100 (1.2), moved 0
     - -
     - 918 added, 106 removed, 0 resized, 0 moved, 1,607 nets rerouted
     - 22 added (16 tail latches, 6 frame-input delay cells), 225 removed,
       8,249 resized (swapped or down-sized), 0 moved, 16,543 nets rerouted
     - a new layout from synthesis
     - sign-off ``frozen``, ``goals``
   * - frozen ports, pins, pin order, outline, placement and clock tree (1.2
       also logic)
     - unchanged but the listed cells
     - -
     - pass (80 removed gates and 28 new flops listed)
     - pass (225 removed delay cells and 16 tail latches listed)
     - pass (ports, pins, pin order and outline against 1.2's DEF)
     - sign-off ``frozen``
   * - setup WNS, func, SS / TT / FF
     - 0, and for 1.2 not under 1.1's figure or 10 ps
     - +13.7 / +81.0 / +113.5 ps
     - +13.7 / +81.0 / +113.5 ps
     - +14.2 / +82.1 / +114.5 ps
     - +15.3 / +73.6 / +103.6 ps at 909 ps
     - sign-off ``slack``
   * - hold WNS, func, SS / TT / FF
     - as for setup
     - +24.3 / +16.2 / +3.0 ps
     - +24.7 / +15.7 / +2.9 ps
     - +19.9 / +14.9 / +3.0 ps
     - +17.5 / +13.0 / +8.0 ps
     - sign-off ``slack``
   * - setup / hold WNS, shift, SS
     - as for setup
     - +226.6 / +29.7 ps (hold +10.1 ps at FF)
     - +84.0 / +29.7 ps (hold +10.1 ps at FF)
     - +93.6 / +29.7 ps (hold +10.5 ps at FF)
     - +18.2 / +28.3 ps (hold +11.6 ps at FF)
     - sign-off ``slack``
   * - endpoints within 10 ps of failing, SS setup / FF hold
     - reported
     - -
     - 0 / 205
     - 0 / 195
     - 0 / 23
     - ``scripts/slack_histogram.py`` on the sign-off runs
   * - lane rate, workload (``beat_rate_pct``)
     - at least 95
     - 96.75
     - 96.75
     - 96.75
     - 96.75
     - sign-off ``bench``, ``test=workload``
   * - four starts after an open, idle cap 32
     - input figure at least 87
     - -
     - 87.70
     - 87.70 (84.86 lanes)
     - 87.70 (84.86 lanes)
     - sign-off ``bench``, ``then=four_starts_open``
   * - busy source beside seven idle ones
     - at least 0.35 reads a cycle
     - 0.48
     - 0.48
     - 0.48
     - 0.48
     - sign-off ``bench``, ``then=idle_grants``
   * - bench runs
     - all pass, RTL and netlists
     - 12 of 12, gate-level runs pass
     - 12 of 12 (19 cases), gate-level runs pass
     - as 1.1
     - 12 of 12 (19 cases), gate-level runs pass
     - sign-off ``bench``, ``gatesim``
   * - coverage, lines and branches
     - 90%
     - 100% lines, 99.41% branches
     - 100% lines (1,433), 99.43% branches
     - as 1.1
     - 100% lines, 99.43% branches
     - sign-off ``coverage``
   * - mutants, all / control
     - 85% / 70%
     - 96.7% / 90%
     - 96.7% / 90% (3 survivors, under Open)
     - as 1.1
     - 96.7% / 90%
     - sign-off ``mutants``
   * - planted faults
     - each caught
     - 14 of 14
     - 5 of 5
     - 5 of 5
     - 5 of 5
     - sign-off ``faults``
   * - insertion delay at SS, ``core_clk``, ``txf_clk``
     - 350 ps at every sink
     - 332.0 ps, 176.8 ps
     - 332.2 ps, 176.8 ps
     - 333.4 ps, 176.2 ps
     - 327.5 ps, 117.6 ps
     - own clock tree check
   * - skew at SS, sinks without offset, ``core_clk``, ``txf_clk``
     - 80 ps
     - 32.2 ps, 11.1 ps
     - 31.8 ps, 11.1 ps
     - 33.3 ps, 10.9 ps
     - 33.2 ps, 0.9 ps
     - own clock tree check
   * - skew schedule at SS, macros, issue registers: mean, and worst pin by
       the member check of ``5aeb790``
     - plan -50 ps and -120 ps, every clock pin within 15 ps
     - -54.9 ps, -120.6 ps; issue pin -135.8 ps, 29 pins outside
     - -55.0 ps, -120.8 ps; issue pin -136.1 ps, 17 pins outside
     - -55.1 ps, -121.0 ps; issue pin -136.0 ps, 13 pins outside
     - -51.7 ps, -120.3 ps (plan -50 and -115 ps), reset synchronizer -112.9
       ps (plan -105 ps); macro pin -33.0 ps, 2 pins outside
     - own clock tree check
   * - hold buffers
     - under 10% of standard-cell area
     - 2.94%
     - 2.92% (4,407)
     - 2.80% (4,188 cells)
     - 2.80% (4,386 cells)
     - own cell check
   * - SLVT share
     - at most 28%
     - 16.84% of 59,656
     - 16.78% of 60,494
     - 8.97% of 60,291 standard cells
     - 25.91% of 64,518 standard cells
     - own cell check
   * - starting utilization, outline
     - 52%, about 3:2, die at most 69,000 um2
     - 52.5% at scan stitching, die 216.00 x 317.52 um (68,584 um2)
     - the floorplan of 1.0 (``frozen``)
     - as 1.1
     - 52.7% at scan stitching, the die of 1.2 (``frozen``)
     - floorplan checks, sign-off ``goals``
   * - scan chains
     - 16, every chain shifts
     - 16 of 16
     - 16 of 16
     - 16 of 16 on the routed netlist, tail latches included
     - 16 of 16 on the routed netlist, chains of 847 to 867 flops
     - own scan flush
   * - electrical, routing, DRC, LVS
     - no violation, no marker
     - pass
     - pass
     - pass
     - pass
     - sign-off ``electrical``, ``routing``, ``drc``, ``lvs``
   * - static IR drop
     - 3% (2% design target)
     - 1.47%
     - 1.47% (10.3 mV)
     - 1.46% (10.2 mV)
     - 1.46% (10.2 mV)
     - sign-off ``ir``
   * - equivalence, RTL match, crossings, structure
     - pass
     - pass
     - pass
     - pass (against 1.1's patched RTL)
     - pass (against 1.1's patched RTL)
     - sign-off ``equiv``, ``rtl``, ``crossings``, ``structure``
   * - hand-off views
     - equal to the committed views
     - 8 of 8 (``views/``)
     - 8 of 8 (``views/1.1``)
     - 8 of 8 (``views/1.2``)
     - 8 of 8 (``views/2.0``)
     - sign-off ``rebuilt``


Release 2.1's figures
----------------------

Release 2.1's figures come from the clean ``make -j2 signoff`` of ``f0015f0`` (final DEF sha256
``1fb6cc50...``, its sign-off run ``signoff run signoff/rx_deaggregator_spares.toml -j 4`` and
``make spares_checks``); its rows of ``runs/signoff.csv`` come from ``signoff run
signoff/rx_deaggregator_spares.toml -j 6 --record`` on the workspace build of ``23a76a0``, with the same
DEF and figures (record ``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 2.1 (1.1 GHz)
     - run
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, not signed off: 30 checks pass (lock not applicable in a clone), ``goals`` open on power alone (``signoff/pending``)
     - 1.2 recorded run; 2.1 clean ``make signoff`` of ``f0015f0``
   * - power at the workload (macros 176.6 mW in 1.2, 193.9 mW at 1.1 GHz)
     - 1.2: at most 229.03 mW; 2.1: at most 2.0's 256.2108 plus the planned spare leakage, 256.2135 mW
     - 256.2184 mW, missed by 0.0049 mW (leakage +0.0023, switching of the tie wires' neighbours +0.0052)
     - sign-off ``power``, ``goals``
   * - standard-cell area
     - 1.2: at most 10,154 um2; 2.1: at most 11,067.8 um2
     - 11,067.75 um2 (2.0's 10,841.6 plus 226.1 of spares, 2.09%)
     - sign-off ``placement``, ``goals``
   * - size of the change
     - 1.2: at most 100 added, 0 moved; 2.1: at most 1,974 added, 0 moved, removed or resized, 94 nets rerouted
     - 1,880 added (the 94 open tie-high cells aside), 0 moved, removed or resized, 94 nets rerouted (the tie nets; no wire of 2.0 moved)
     - sign-off ``frozen``, ``goals``
   * - frozen against the start
     - unchanged but the listed cells
     - pass against 2.0's DEF (ports, pins, pin order, outline, placement, clock tree, logic, netlist; ``spare_*`` excepted)
     - sign-off ``frozen``
   * - setup WNS, func, SS / TT / FF
     - 0; 2.1: not under 2.0's less 2 ps in each mode and corner
     - +15.3 / +73.6 / +103.5 ps at 909 ps
     - sign-off ``slack``, ``make spare_slack``
   * - hold WNS, func, SS / TT / FF
     - as for setup
     - +17.9 / +13.2 / +8.3 ps
     - sign-off ``slack``
   * - setup / hold WNS, shift, SS
     - as for setup
     - +18.1 / +28.3 ps (hold +11.6 ps at FF)
     - sign-off ``slack``
   * - endpoints within 10 ps, SS setup / FF hold
     - reported
     - 0 / 17 (2.0: 0 / 23)
     - ``scripts/slack_histogram.py`` on the sign-off runs
   * - lane rate, workload
     - at least 95
     - 96.75
     - sign-off ``bench``
   * - four starts after an open; busy source beside seven idle ones
     - at least 87; at least 0.35
     - 87.70; 0.48
     - sign-off ``bench``
   * - bench, gate-level runs
     - all pass
     - 12 of 12 (19 cases), pass
     - sign-off ``bench``, ``gatesim``
   * - coverage, mutants all / control, planted faults
     - 90%, 85% / 70%, each caught
     - as 1.2
     - sign-off ``coverage``, ``mutants``, ``faults``
   * - insertion delay at SS, ``core_clk``, ``txf_clk``
     - 350 ps
     - 327.5 ps, 117.6 ps
     - own clock tree check
   * - skew at SS, sinks without offset
     - 80 ps
     - 33.2 ps, 0.9 ps
     - own clock tree check
   * - skew schedule at SS, macros, issue registers, reset synchronizer
     - every clock pin within 15 ps of plan
     - means -51.7, -120.3, -112.9 ps (plan -50, -115, -105); worst macro pin
       -33.0 ps, 2 pins outside, by the member check of ``5aeb790``
     - own clock tree check
   * - hold buffers; SLVT share
     - under 10% of area; at most 28%
     - 2.74%; 25.14% of 66,492 cells
     - own cell check
   * - scan chains
     - 16, every chain shifts
     - 16 of 16, the 188 spare flops outside them
     - own scan flush
   * - spare cells
     - as planned, inputs tied, outputs open, clear of straps and band, reach 35 um
     - 94 of 94 clusters, 4,042 inputs tied, reach 30.0 um
     - own spare check
   * - electrical, routing, DRC, LVS, equivalence, RTL, crossings, structure
     - pass
     - pass
     - sign-off
   * - static IR drop
     - 3% (2% design target)
     - 1.46% (10.2 mV)
     - sign-off ``ir``
   * - hand-off views
     - equal to the committed views
     - 8 of 8 (``views/2.1``)
     - sign-off ``rebuilt``

Clean sign-off
==============

``make signoff`` from a clean checkout builds release 1.0, the ECO of release
1.1 and the recovery of release 1.2, and runs the three sign-off
configurations and the project's own checks on each database. Run from a
clean checkout of ``e6ce5c0`` with an empty HOME, it rebuilt all three
releases with DEFs identical to those of the recorded runs (1.0
``2d60fe17...``, 1.1 ``93ab230c...``, 1.2 ``7ce4c8e9...``) and exited 0 after
123 minutes. It gave SIGNOFF PASS for ``rx_deaggregator`` (31 checks),
``rx_deaggregator_eco`` (32 checks) and ``rx_deaggregator_recovery`` (32
checks, frozen, goals and record among them, antenna and levels not
applicable), and every own check passed on each database (floorplan, clock
tree, cells, scan flush of 16 chains). Later commits change documents, the
README, an analysis-only make target and its script.

From release 2.0 on, ``make signoff`` also builds the grade from synthesis,
beside the 1.x chain, runs its configuration beside the 1.x runs and its own
checks. Run as ``make -j2 signoff`` from a fresh clone of ``8e791f9`` with an
empty HOME, it exited 0 after 172 minutes:

* All four releases rebuilt with the recorded DEFs (1.0 ``2d60fe17...``, 1.1
  ``93ab230c...``, 1.2 ``7ce4c8e9...``, 2.0 ``6814434d...``), and the views of
  each were byte for byte the committed ones (``views/``, ``views/1.1``,
  ``views/1.2``, ``views/2.0``).
* SIGNOFF PASS for ``rx_deaggregator`` (30 checks pass; lock, frozen,
  antenna and levels not applicable), ``rx_deaggregator_eco``,
  ``rx_deaggregator_recovery`` and ``rx_deaggregator_1100mhz`` (31 each;
  lock, antenna and levels not applicable). ``lock`` has nothing to compare
  in a fresh clone; ``signoff lock`` in the project's workspace passes (0 of
  100 locked files missing or changed). ``record``, not applicable in the
  runs that wrote the record, passes here.
* Every figure that ``runs/signoff.csv`` records for the four configurations
  (36, 39, 39 and 39 figures) came out equal, compared with each run's
  report to six significant digits, and each run's ``record`` check passed.
  ``runs/clean_signoff.txt`` holds the verdicts and the own checks' lines of
  that run.
* The own checks passed on each database with the figures of the Targets
  and results table of the README: floorplan, clock tree (insertion, skew,
  schedule), cells (hold buffers, SLVT) and the scan flush of all 16 chains,
  with the grade's reorder bad input rejected.

The grade's shift-mode exception audit took 87 minutes of that run, beside
the three 1.x runs, within the configurations' ``patience = 3``.

From release 2.1 on, ``make signoff`` also builds the spare cells on the
grade's database and runs release 2.1's configuration and own checks after
release 2.0's, in the grade's lane. Run as ``make -j2 signoff`` from a fresh
clone of ``cdd6be4`` with an empty HOME, it exited 0 after 189 minutes:

* All five releases rebuilt with the recorded DEFs (1.0 ``2d60fe17...``, 1.1
  ``93ab230c...``, 1.2 ``7ce4c8e9...``, 2.0 ``6814434d...``, 2.1
  ``3a350f41...``) within 32 minutes, and all 40 committed views (8 for each
  release) came out byte for byte.
* SIGNOFF PASS for ``rx_deaggregator`` (30 checks), ``rx_deaggregator_eco``,
  ``rx_deaggregator_recovery`` and ``rx_deaggregator_1100mhz`` (31 each),
  and every own check of the four passed with the figures of the targets
  tables.
* ``rx_deaggregator_spares`` gave SIGNOFF OPEN, as in the project's
  workspace: 30 checks pass (lock not applicable in a clone, record 41 of 41
  figures equal) and ``goals`` is open on power and nets rerouted, as
  ``signoff/pending`` lists. Release 2.1's own checks passed: spare check
  (reach 25.5 um), slack against release 2.0 (24 items within 2 ps), floorplan,
  clock tree, cells and the scan flush of 16 chains.

Release 2.1 is therefore built and judged from a clean checkout, but not
signed off. ``runs/clean_signoff.txt`` holds the verdicts of both runs.

After the spare stage was changed to keep release 2.0's wiring, ``make -j2
signoff`` ran again from a fresh clone of ``f0015f0`` with an empty HOME, from
04:23 to 07:40 UTC, and exited 0 after 197 minutes:

* All five releases rebuilt with the recorded DEFs (1.0 ``2d60fe17...``, 1.1
  ``93ab230c...``, 1.2 ``7ce4c8e9...``, 2.0 ``6814434d...``, 2.1
  ``1fb6cc50...``), and all 40 committed views came out byte for byte
  (``cmp`` of each against its build folder).
* SIGNOFF PASS for ``rx_deaggregator`` (30 checks), ``rx_deaggregator_eco``,
  ``rx_deaggregator_recovery`` and ``rx_deaggregator_1100mhz`` (31 each);
  each of their 36, 39, 39 and 39 recorded figures came out equal to six
  significant digits, and every own check of the four passed.
* ``rx_deaggregator_spares`` gave SIGNOFF OPEN: 30 checks pass (lock not
  applicable in a clone; ``record`` 41 of 41 within its 2% against the first
  build's rows, of which wire length and hold slack differ) and ``goals`` is
  open on power alone, as ``signoff/pending`` lists; nets rerouted is 94, the
  goal. Release 2.1's own checks passed: spare check (reach 30.0 um), slack
  against release 2.0 (24 items within 2 ps), floorplan, clock tree, cells
  and the scan flush of 16 chains.

The grade's exception audit took 90 minutes and release 2.1's 81 minutes of
that run. ``runs/clean_signoff.txt`` holds its verdicts and release 2.1's own
checks.

From release 2.2 on, ``make signoff`` also builds the metal ECO on release
2.1's database and runs release 2.2's configuration and own checks at the end
of the 1.x lane. Run as ``make -j2 signoff`` from a fresh clone of
``657d00a`` with an empty HOME, from 15:27 to 20:18 UTC (291 minutes, beside
other runs), it exited with an error:

* All six releases rebuilt with the recorded DEFs (1.0 ``2d60fe17...``, 1.1
  ``93ab230c...``, 1.2 ``7ce4c8e9...``, 2.0 ``6814434d...``, 2.1
  ``1fb6cc50...``, 2.2 ``be9aab28...``), and all 48
  committed views came out byte for byte (``cmp`` of each against its build
  folder).
* SIGNOFF PASS for ``rx_deaggregator`` (30 checks), ``rx_deaggregator_eco``,
  ``rx_deaggregator_recovery`` and ``rx_deaggregator_1100mhz`` (31 each, each
  ``record`` equal), and SIGNOFF OPEN for ``rx_deaggregator_spares`` (30
  checks, record 41 of 41, goals open on power as ``signoff/pending`` lists).
* SIGNOFF FAIL for ``rx_deaggregator_metal_eco``: 29 checks pass with the
  figures of the workspace runs, ``goals`` fails on ``cells_added`` (1), which
  ``signoff/pending`` lists from ``07eb474``, and ``record`` fails because
  that commit held no rows of release 2.2, which ``07eb474`` added. The
  workspace run at ``07eb474`` on the same DEF gave SIGNOFF OPEN with record
  41 of 41 (``runs/metal_eco.rst``).
* Every own check of the six passed: floorplan, clock tree, cells and scan
  flush of each; the spare check and slack comparisons of 2.1 and 2.2; 2.2's
  chain 7 shifts 866 flops.

No clean run of all six has been made at a commit that holds release 2.2's
pending row and record rows. ``runs/clean_signoff.txt`` holds the verdicts
and own checks of this run.

Open points
===========

The release engine's turn (release 2.4)
   A source keeps the turn while it has complete frames ready, with no bound
   of its own. A source whose frames arrive faster than it releases them, for
   example frames whose classes alternate so that it releases one TLP a
   cycle, keeps the turn while the others wait: 4,606 cycles in a scratch run
   of the design review, on release 2.3's RTL as on 2.4's (review row T3). A
   handover at a frame end is what the three-cycle frame advance forbids, and
   one inside a frame reads a row shared by two TLPs twice. When no ready
   source lies beyond its class's turn, the lowest ready source of any class
   takes it, so a writer below the posted turn can lose several wraps in a
   row to readers (row T2, 200 cycles at most in the review's run). The keep
   is judged on any ready class with room, while the pick takes the earliest
   class (row T6). The second traffic of the fault, with the posted output
   limited by the realigner, was not run.

Release 2.2's goals
   ``cells_added`` reads 1 against the goal's 0, although both DEFs hold the
   same 209,232 components with equal ``COMPONENTS`` sections and cells
   removed, moved and resized are 0. The report does not name the cell; the
   figure stays 1 with the clock tree left out of ``keep``, so it counts one
   of the 14 used spares as added (most likely the flop that takes a clock,
   or the tie-high cell whose output was open). The goal was set before the
   first run and is kept; the miss stands in ``signoff/pending``
   (``runs/metal_eco.rst``).

Release 2.1's goals
   The spare population misses its power goal by 0.0049 mW (256.2184 against
   256.2135 mW): the leakage came out as planned (+0.0023 mW), but the tie
   wires' capacitance beside release 2.0's nets (67 fF on 5,327 nets, with
   no wire of release 2.0 moved) adds +0.0052 mW of switching power, which
   the plan did not count. The goal leaves a few fF for all such wire, so
   clusters with their inputs on one tie net each cannot meet it; the first
   build's second miss, nets rerouted, is met since the stage keeps release
   2.0's wiring (``runs/spare_cells.rst``). A trial that moved each cluster
   up to 6 um to quieter wiring and packed it into fewer rows (``make
   spare_quiet_trial``) cut the switching rise to +0.0037 mW, still over
   the 0.0027 mW that the goal allows in all, moved one net of release 2.0
   and broke the reach bound (35.9 um against 35).

Surviving mutants
   Three mutants survive the sign-off runs: the realigner's tail-lane append
   (``issue_realigner.sv:172``), the register port's capture enable
   (``register_port.sv:91``, line 99 in the ECO's copy) and the release
   engine's second descriptor read enable (``release_engine.sv:535``). No
   bench run that keeps to the interface has caught them. The append takes
   lane 1 from the second TLP only when the newest row holds fewer than two
   lanes, which a model checker showed unreachable on the realigner alone for
   TLPs of 1 to 63 units. The capture differs only when the controller changes
   its data before ``reg_acknowledge`` rises, which the interface forbids. The
   extra descriptor read changes only the unused second entry of a one-TLP
   release, which the ordering queues store but never read (an argument from
   the code, not a proof). None is kept, because a keep entry takes its whole
   module out of the draw. No mutant of the ECO's draw falls on a changed
   line. A second draw with another seed, run on the bench's own checkout,
   caught both that did.

Counter events at a core reset
   The ``counter_resets`` run, an extra bench of the sign-off
   configurations, cuts runs of counted one-beat frames with a core reset, so
   a frame-counter event register that kept its value through the reset
   would leave its counter at 1. Each of the six such faults makes the run
   fail (``make counter_reset_bad``). No run drops a frame for descriptor
   FIFO overflow in the cycle before a core reset, so the same fault on
   ``count_overflow`` would go unseen. That register exists only below four
   starts per beat (``runs/counter_reset.rst``).

Review rows without a run
   Review rows 8, 9, 11 and 12 have no planted fault, since only a layout
   rebuild would show theirs. R4's fault (an asynchronous reset into the setup
   window) passes every bench run, and the "too kind" half of row 10 is not
   caught. Of the caps' review, rows G2 and G3 (a sender that sends beyond its
   grant) are sender rules that the block does not enforce and no run shows,
   and the ``GRANT_CAPS`` write that a core reset cuts short (G5) has no run
   (``doc/design_review.rst``).

Thin hold on the frame inputs
   Hold at FF keeps +2.9 ps in the functional mode (+3.0 ps in 1.0) on the
   frame inputs. That is thinner than the 10 ps the routed repair aims at,
   because sign-off's extraction differs from the flow's. The ECO's repair
   runs with a margin just under zero so as not to pad 1.0's endpoints, and
   checks 10 ps on every endpoint by the flow's own extraction afterwards.

Release 1.2's goals
   The goals are met thinly. Standard-cell area is 10,153.7 um2 against at
   most 10,154, reached only by the sixth attempt, and hold at FF is +3.0 ps
   on the frame inputs against release 1.1's +2.9 ps, kept by six delay cells
   that a stage puts in where the flow reads under 5.7 ps
   (``runs/power_recovery.rst``). The flow read near-critical hold at FF up to
   11.3 ps better than sign-off on release 1.2, inside the recovery's 20 ps.

What the recovery leaves
   Within each clock tree, 1,082 scan-path delay cells stay on 904 hops where
   consecutive flops hang on different leaves (median 14 ps each), because a
   lockup latch there would cost more area and clock power than the cells.
   The tail latches cost about 20 uW of clock power and 3.5 um2, for a scan
   interface on the falling edge at both ends. LVT to RVT swaps were not made
   (LVT logic leaks 0.07 mW in all), and port cells keep their size so that
   the Liberty views keep their pin loads.

Grant caps
   At the reset caps sources start idle with 4 grants of each class, so the
   four-starts run's input figure stays at 76.76%. With the idle cap raised to
   32 it is 87.70%, and the trade is the firmware's (``doc/integration.rst``).
   The window model gives every source one cap, and the ECO's pipeline model
   changes its caps only between 1 and 2, so caps of 0 and the timing of the
   idle state rest on the bench (``doc/protocol_models.rst``).

ECO checks
   The ECO's floorplan check leaves out the two items of the stitched
   placement (utilization against 52% and the pin-to-pin chain trace), which
   the frozen check and the scan flush cover. The router's netlist update gave
   up on one net, which its own gates mended, and sign-off's ``equiv`` proves
   the result.

Macro models
   The SRAM and register-file models are abstract. Their timing views are
   typical only and their power is the Liberty figure plus the stated one, so
   paths through them, the power and the IR drop are estimates.

Symmetry
   Release 1.0's LEF abstract declares no symmetry, and release 1.1's declares
   ``SYMMETRY X``.

Release 2.0
   Synthesis times with ideal clocks, so only placement and its repair see
   the skew schedule's offsets (review row S5). The flow read setup at SS
   5.1 ps better than sign-off on the final build, inside the 10 ps margin by
   measurement only. Within the trees 973 scan-path cells stay on 873 hops,
   448 of them inside the issue group, where by estimate 364 of the 439
   padded hops would keep 10 ps of hold without them; no stage removes them.
   The 120 cells at the chains' heads and tails are port buffers, slew and
   setup repairs, none hold padding (``runs/speed_grade.rst``). Builds A to C of
   the record kept no overflow or area figures, since each was built in the
   folder of the next.
