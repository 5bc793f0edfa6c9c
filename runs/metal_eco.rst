Metal-only change (release 2.2)
===============================

Release 2.2 is release 2.1 with ``STATUS`` bit 1, ``frames_dropped``, made from
14 spare cells of cluster ``c84`` by metal and via changes alone. The function is
``eco/frames_dropped/rtl.patch`` on release 2.0's patched RTL copy, with its
bench patch and six planted faults (``eco/faults/dropped_*.patch``). The plan is
the specification's Metal-only changes part, with its figures in
``runs/metal_eco_plan.rst`` (``make metal_eco_plan`` on release 2.1's routed
database, DEF sha256 ``1fb6cc50...``), and it was read against that database
before the first ECO run (``doc/design_review.rst``, rows ME1 to ME9). The
goals were committed before the first run (``d2c2216``) and have not changed
since. The stage is ``flow/metal_eco.mk``.

Release 2.2 as it stands is the second build of the stage (stage of
``387fa67``, final DEF sha256 ``be9aab28...``). The first build (stage of
``fd987ed``, DEF ``9eeaf30d...``) moved two neighbouring nets and stands under
`First build`_ for its history.

Stage
-----

The stage runs in three sessions of the router:

1. ``flow/metal_eco.tcl`` reads release 2.1's routed database, makes the 45
   pin edits of ``flow/metal_eco_change.csv`` in the router's incremental
   session (14 spares used, 14 new nets, 14 nets of release 2.1 whose pins
   change), takes the wires of the 14 changed nets off so that no pin keeps its
   old net's wire, checks that no cell changed master, place or orientation,
   and writes the edited database and its DEF.
2. ``flow/metal_eco_route.tcl`` reads the edited DEF in a scratch session,
   makes each of the 68,375 other routed nets special with its wire turned
   into special wires of the same shapes (1,669,743 shapes), and routes the 28
   nets alone. The router neither routes nor moves special wires, and keeps
   clear of them.
3. ``scripts/def_nets.py`` takes the 28 nets' entries out of the scratch
   session's DEF, and ``flow/metal_eco_splice.tcl`` reads their wiring into
   the edited database path by path, compares every other net's wire shape by
   shape with the edited database's, stops if a cell moved, and runs the
   router's rule check (``detailed_route -check_only``) and the wiring check on
   the whole design.

``make metal_eco_final`` then writes the database, DEF, netlist, parasitics
and the GDS (``flow/metal_eco_final.tcl``, ``scripts/gds_merge.py``). Each
session reads only files that the one before wrote, so each restarts alone.

The stage's lines in the build of ``387fa67`` (``build/metal_eco/logs``):

.. code-block:: text

   metal ECO: 45 pins, 14 spares used, 14 new nets, 14 nets of release 2.1 changed
   metal ECO route: 68375 nets held as special wires (1669743 shapes), 28 nets to route
   metal ECO splice: wiring of 28 nets read
   metal ECO: 14 nets of release 2.1 and 14 new nets routed, 0 other nets moved
   metal ECO: layers changed: M2, M3, M4, M5, M6, M7, VIA12, VIA23, VIA34, VIA45, VIA56, VIA67
   metal ECO: wiring check: 0 faults

The route took 5 s on 8 threads and ended with 0 violations (2 M2 spacing
markers in its first iteration); the check of the spliced design found 0
violations. A comparison of the final DEF with release 2.1's, section by
section, found the ``COMPONENTS``, ``PINS`` and ``SPECIALNETS`` sections
byte for byte equal, and 28 entries of ``NETS`` changed, all of them the
planned nets; this comparison was made once by hand, and sign-off's
``frozen`` check is the judge.

Both bad-input paths of the splice were tried once: ``def_nets.py`` stops on a
listed net that the DEF lacks and on a DEF cut short, and the splice stops on a
via name that is no library via (``VIA4X`` in place of ``VIA45``).

Plan and build
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan (``runs/metal_eco_plan.rst``)
     - built (stage of ``387fa67``)
   * - spares used
     - 14 of cluster ``c84``
     - 14, as listed (``build/metal_eco/reports/spare_used.txt``)
   * - nets routed
     - 28 (14 new, 14 changed)
     - 28, no other net moved
   * - new wire
     - about 53 um (half perimeters)
     - 54.5 um
   * - wire added to the changed nets
     - about 130 um (new pins to the old wire)
     - 105.6 um (280.3 um in release 2.1, 385.9 um now)
   * - ``spare_c84_sdfh_0/D`` setup at func SS; hold at func FF
     - 418.2 ps; 55.2 ps
     - 417.4 ps; 52.6 ps (``runs/metal_eco_built.rst``)
   * - ``reg_read_data[1]`` setup at func SS
     - 260.8 ps (341.1 in release 2.1)
     - 268.9 ps
   * - ``spare_c84_sdfh_0/SI`` hold at FF
     - 18.3 ps
     - 19.1 ps
   * - leaf ``clock_leaf_167``, arrival spread at func SS; new sink
     - 0.3 ps (305.6 to 305.9; 1.0 ps in release 2.1); 305.8 ps
     - 0.8 ps (305.9 to 306.7); 306.1 ps
   * - scan chain 7
     - 866 flops, polarity true
     - 866 flops, polarity true (``views/2.2/scan_chains.txt``)
   * - power added
     - 0.00224 mW
     - 0.0020 mW at sign-off (256.2204 mW against release 2.1's 256.2184)

The paths through the new logic stay far from their limits: the worst setup
path through a new net at func SS ends at ``reg_read_data[1]`` through
``spare_c84_ao22`` (268.9 ps), and the worst hold at FF is the new bit's scan
input, 19.1 ps (``runs/paths/2.2/new_logic_func_FF.txt``, ``make
metal_eco_timing``). These figures come from the flow's extraction, not from
sign-off's.

Sign-off
--------

``signoff run signoff/rx_deaggregator_metal_eco.toml -j 4 --record`` on the
workspace build of ``657d00a`` (stage of ``387fa67``, final DEF
``be9aab28...``), 15:27 to 17:04 UTC, beside a clean ``make -j2 signoff``:
SIGNOFF FAIL: 30 checks pass (lock among them), ``goals`` fails on ``cells_added`` alone, and
antenna, levels and record are not applicable (the run wrote the 39 figures
of ``runs/signoff.csv``). ``signoff/pending`` lists the miss since
``07eb474``.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  lock         2 of 2 items passed, 8 s
   PASS  frozen       13 of 13 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 700 s
   PASS  slack        36 of 36 items passed, 867 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  rtl          6 of 6 items passed, 1203 s
   PASS  routing      5 of 5 items passed, 1298 s
   PASS  gatesim      24 of 24 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 3091 s
   PASS  mutants      2 of 2 items passed, 3173 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail cells_added: 1 (at most 0)
   PASS  faults       6 of 6 items passed, 228 s
   SIGNOFF FAIL rx_deaggregator_metal_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 2.2
   * - cells added
     - at most 0
     - 1, missed (below)
   * - cells removed, moved, resized
     - 0 each
     - 0, 0, 0
   * - nets rerouted
     - at most 28 (the plan)
     - 28
   * - standard-cell area
     - at most 11,067.7509 um2 (release 2.1's)
     - 11,067.7509 um2
   * - setup worst slack, all modes and corners
     - at least +13.261 ps (release 2.1's +15.261 less 2)
     - +15.261 ps (output setup, func SS)
   * - hold worst slack, all modes and corners
     - at least +6.325 ps (release 2.1's +8.325 less 2)
     - +7.743 ps (func FF)
   * - power at the workload
     - at most 256.2229 mW (release 2.1's 256.2184 plus twice 0.00224)
     - 256.2204 mW
   * - IR drop
     - 3%
     - 1.46%

``cells_added`` reads 1 although no instance was added: both DEFs hold the
same 209,232 components, their ``COMPONENTS`` sections are byte for byte
equal, and ``frozen`` passes ``base_layers`` with cells removed, moved and
resized at 0. The report does not name the cell that it counts. A run of
``frozen`` alone (``--only frozen``, on a copy of the configuration without
``clock_tree`` in ``keep`` and without the exception, not committed) still
read 1, so the figure does not come from the clock-tree comparison alone; it
counts one of the 14 used spares as added now that it drives logic or takes
a clock, most likely the scan flop, which the sign-off help says the clock
tree's comparison counts as an added flop, or the tie-high cell, whose output
was open in release 2.1. The goal was set before the first run to mean that
no cell is added, and it is kept as set; the miss stands in
``signoff/pending``, and release 2.2 is not signed off.

A second run, ``signoff run signoff/rx_deaggregator_metal_eco.toml -j 4``
at ``07eb474`` on the same build (17:15 to 18:55 UTC), with the miss in
``signoff/pending``, gave SIGNOFF OPEN: 31 checks pass, ``record`` 41 of 41
figures equal to the first run's rows, and ``goals`` open on ``cells_added``
alone. Its checks and figures are the first run's: lines 100%, branches
99.43%, mutants 96.7% of all and 90% of the control mutants (the three
survivors of release 2.1, ``register_port.sv`` now at line 101), 12 bench
runs, 24 gate-level runs and 6 of 6 planted faults caught. The ten worst
paths of each mode and corner of that run are in ``runs/paths/2.2`` (``make
metal_eco_worst_paths``).

``make metal_eco_checks`` on the same database passed: the spare check with
the 14 used cells (94 of 94 clusters, reach 30.0 um), slack against release
2.1 mode by mode and corner by corner (every item within 2 ps: func FF hold
8.3 to 7.7 ps, func SS setup 26.1 to 25.6 ps, the largest moves), the ECO
floorplan check, the clock tree (``core_clk`` 327.5 ps over 13,707 sinks,
skew 33.2 ps; schedule -51.6, -120.3 and -112.9 ps), the cells (hold buffers
2.74%, SLVT 25.14%) and the scan flush of 16 chains, chain 7 at 866 flops.

Endpoints within 10 ps of their limit in that run (``scripts/slack_histogram.py``):
setup at func SS 0 (release 2.1: 0), hold at func FF 28 (release 2.1: 17).
All 28 are frame-input paths (``frame_data`` and ``frame_valid`` into
``u_frame_input``), and the worst, ``g_port_data[6].data[28]`` from
``frame_data[796]``, reads +7.7 ps against +8.3 ps in release 2.1 and +8.0
ps in release 2.0 (the clean run's sign-off of release 2.0, below). Endpoint
by endpoint against release 2.1's sign-off run in the clean ``make signoff``
of ``657d00a`` (same DEF ``1fb6cc50...``, same +8.3 ps), func FF hold moved
by more than 0.3 ps at 1,202 of 32,202 endpoints, 1,108 of them worse, by at
most 2.3 ps (``u_descriptor_store.g_lane[3].u_regfile.u_macro/wen_in``), the
frame inputs by at most 1.1 ps. The sign-off's parasitics differ from
release 2.1's on 1,289 nets besides the 28 (coupling to the new wires, up to
0.75 fF more and 1.5 fF less where an old wire went), among them
``clknet_leaf_144_clock_root_output`` (+0.07 fF), which drives the leaf
that took the new sink and nine others. The frame inputs' registers hang on
other leaves, and the flow's own timing of the two databases gives their
clock arrival unchanged (194.62 ps at FF for ``data[28]``, a session of its
own, not committed), so the cause of their move was not found; it stays
within the 2 ps that the goals allow.

Clean sign-off
--------------

The clean ``make -j2 signoff`` of ``657d00a`` (fresh clone, empty HOME, 15:27
to 20:18 UTC; ``doc/release.rst``, Clean sign-off) rebuilt release 2.2's DEF
as ``be9aab28...`` and its 8 views byte for byte from a rebuilt release 2.1
(``1fb6cc50...``). Its run of release 2.2 gave SIGNOFF FAIL with the same
figures as the workspace runs (cells added 1, nets rerouted 28, power
256.2204 mW, setup +15.261 ps, hold +7.743 ps): ``goals`` failed on
``cells_added``, which that commit did not yet list in ``signoff/pending``,
and ``record`` failed because that commit held no rows of release 2.2. Its
release 2.0 run read func FF hold +8.0 ps and its release 2.1 run +8.3 ps.
``make metal_eco_checks`` passed in it.

First build
-----------

The first build (stage of ``fd987ed``) routed the 28 nets in the edited
database itself, with release 2.1's other routed nets given to the router as
nets to route first and give way last. The router still moved two
neighbours beside cluster ``c84``, ``_003965_`` (``counter[156]``'s ``QN``
into ``counter[155]``'s scan input) and ``net24174`` (a reset branch of the
counters), so nets rerouted read 30 against the goal's 28 (DEF
``9eeaf30d...``, 0 router violations). Its sign-off run also failed
``frozen``: its configuration listed M1 to M7 and V1 to V6 under ``layers``,
read as the layers that the change may touch, while the check holds the
listed layers unchanged; the configuration now lists V7 and the layers above
it. That run's report was lost with its machine, and its other results are
not recorded here. The three-session stage replaced it.

Not checked
-----------

- The used flop joins chain 7, and the scan flush shifts it, but no pattern
  generator was run on the new chain list.
- The built timing of the new paths (``runs/metal_eco_built.rst``) uses the
  flow's extraction; sign-off times the whole design, not these paths by
  name.
- The first build's sign-off run passed slack, equivalence, LVS, routing,
  power and 20 other checks before ``frozen`` failed on its layer list; its
  ``drc``, ``mutants``, ``faults`` and ``goals`` results were not read before
  the report was lost.
