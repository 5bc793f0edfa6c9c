Clock tree and skew schedule
============================

The first tree was built on the detailed placement with the skew schedule of
``flow/skew_schedule.csv`` given as pin latency (macros 50 ps early, the issue
registers 100 ps early at that time). Latencies below are clock arrivals at
the register and macro clock pins at SS, with wires estimated from the
placement, read by ``get_property arrival_max_rise`` for each pin.

The schedule itself was built as asked in every run: the macros came out 50
to 53 ps and the issue registers 100 to 210 ps ahead of the rest, within the
15 ps tolerance. The absolute latency was the problem. The first tree put the
ungated registers at 489 ps, with 497 ps at the latest sink.

Two things made it long. The clock mux of ``core_clk`` is an OA222 gate that
placement left 87 um west of the clock port, so the port wire got a tree of
its own ahead of the mux (three buffers, about 90 ps). Below the mux the tree
is balanced against the 80 clock gates, each driving 84 to 128 registers
through two or three more levels, and the ungated registers are padded with
chains of single-fanout buffers to match.

.. code-block:: text

   core_clk (in)                                 7.5
   clkbuf_0_core_clk / clkbuf_leaf_0_core_clk   91.5   port wire, before the mux
   _049042_ (OA222x2, clock mux)               143.0
   clkbuf_0 ... clkbuf_10 (11 levels)          476.8
   clkbuf_leaf_186                             491.4   issue_data[372] clock pin

Changes, in the order tried. Each row is one tree build from the same
placement; the last three columns are the mean latency of the unscheduled
``core_clk`` sinks, their latest sink, and the mean of the issue registers.

.. list-table::
   :header-rows: 1

   * - change
     - mean (ps)
     - latest (ps)
     - issue (ps)
   * - first tree (8 threads, default clusters)
     - 489
     - 497
     - 384
   * - clock muxes moved beside their ports, clusters of 30 within 50 um
     - 451
     - 462
     - 292
   * - clusters of 40 within 70 um
     - 432
     - 441
     - 275
   * - port-to-mux buffers removed after the tree
     - 394
     - 402
     - 236
   * - clock gates free to be sized (ICG cells no longer barred)
     - 366
     - 379
     - 209
   * - clusters of 64 within 100 um, BUFx16f and BUFx24 in the tree
     - (builder: up to 446)
     -
     -
   * - the same with a 60 ps skew bound
     - (builder: up to 425)
     -
     -
   * - clock-gate cloning asked for
     - 366
     - 379
     - 209
   * - 50 ps skew bound
     - 373
     - 387
     - 219

The flow keeps the muxes beside the ports, the removal of the port-to-mux
buffers, sizable clock gates and clusters of 40 within 70 um. Larger
clusters and larger buffers made the tree longer, not shorter. The tree
builder's result moves by up to 40 ps with its thread count and with small
changes of its input: the same settings gave 366 ps at five threads and 405 ps
at eight. The stage therefore runs at a fixed count of five threads.

With the issue registers at 100 and then 150 ps ahead, the issue outputs
missed by 130 ps after repair, since the registers still had 250 ps of
latency. At 200 ps ahead the tree builder met the offset by delaying every
other register: the first full pass put the issue registers at 234 to 251 ps
and the latest sink at 470 ps. The lockup latches behind the issue registers
joined their group after the first repair found each of them 137 ps short of
hold: clocked with the other registers, it closed 200 ps after its data had
changed.

The flow now hangs the issue registers on a tap buffer that the tree builder
balances as one sink of the main tree, and moves the tap to the mux output
once the tree is built (``runs/closure.rst``). The registers then lead the
main tree by its depth above the tap, about 150 ps, which is their plan in
the schedule, and the latest sink fell to 385 ps.

The insertion delay stays above the specification's 350 ps. The next step is
a tree with fewer levels above the clock gates, or gates that drive their
registers directly, and it is open in ``signoff/pending``.

Designed leaf level and early branches
--------------------------------------

The tree was then designed rather than tuned. Tracing the latest sink of the
routed build of ``6595b52`` (latency at SS from the final SPEF) shows where the
376.6 ps went: two buffers padding the way to a clock gate, the gate, and two
more levels below it to its 128 registers, which were spread over up to
130 x 280 um.

.. code-block:: text

   clock mux (OA222x2)                          81.1
   clkbuf_0 ... clkbuf_4 (trunk, 4 levels)     207.8
   clkbuf_leaf_3, clkbuf_leaf_14 (padding)     267.4
   clock gate (ICGx6p67DC, 128 registers)      289.8
   clkbuf_1_1, clkbuf_leaf_11 (below gate)     373.9
   register clock pin                          376.6

Four changes, each at its cause:

* Clock gate copies (``flow/clock_gate_clones.tcl``). Each gate's registers
  are halved at the median of the longer side until a group holds at most 24
  registers within 60 um, and each group gets its own copy of the gate at its
  centre, sized ICGx4 in SLVT, on the same clock, enable and test enable. The
  80 gates became 772. A gate then drives its registers directly, and
  ``make scan_flush`` on the final netlist shifts all 16 chains through them.
* Designed leaves for everything else (``flow/clock_distribution.tcl``). The
  3,762 ungated registers get leaf buffers in the same compact groups, and each
  of the 30 macro clock pins (25 fF each on the SRAM models) a buffer of its
  own. The tree builder is left only about 1,070 loads to join from one root
  buffer beside the mux; the macros' 50 ps lead goes to it as pin latency,
  which it builds as skew.
* The issue branch. The issue-port registers were held in a 30 um band along
  the east edge during global placement (about 90 of them had been pulled up
  to 110 um west), and get a branch of their own from the mux: a root, two taps
  at the centres of the halves of the band and leaf buffers of 32 registers.
  Three buffers against about eight to the other registers put them about
  120 ps ahead, which is now their plan in ``flow/skew_schedule.csv``.
* The clock mux. Synthesis builds it as an OA222 with the consensus term of a
  glitch-free mux, which took 43 ps. The select is static in every mode, so
  the clock tree stage rebuilds it as an AND-OR on the same nets (an AO22 in
  SLVT), 18 ps faster, and sign-off's equivalence covers the change.

Attempts that did not serve, on the placement of the same netlist (latest
sink at SS on placement estimates, which read 10 to 20 ps above the routed
figure):

.. list-table::
   :header-rows: 1

   * - structure
     - latest sink (ps)
     - what limited it
   * - builder tree with the gate copies alone
     - 358
     - eight levels above the gates, padded
   * - H-tree of five levels from the core centre, taps in regions
     - 591
     - 25 fF macro pins and up to 282 loads on a tap
   * - bisection tree of inverters, eight levels
     - 437
     - long branches back and forth; 140 ps slew at the gates
   * - designed leaves, macro buffers moved two levels up the builder's tree
     - 357 (routed)
     - 18 macro buffers on one trunk buffer, 93 ps slew there
   * - designed leaves, macro buffers hung by estimated arrival
     - 336 (routed)
     - macro offsets spread from -65 to +28 ps

Final tree, routed build of the committed flow (``make final``), SS, from the
final SPEF (``make check_clock_tree``); the latest sink:

.. code-block:: text

   clock mux (AO22x2)                           51.5
   clock_root                                   72.9
   clkbuf_0 ... clkbuf_5 (builder, 5 levels)   254.6
   clkbuf_leaf_74                              299.6
   clock gate copy (ICGx8DC after repair)      327.7
   register clock pin                          332.0

.. list-table::
   :header-rows: 1

   * - figure (SS, routed)
     - before (``6595b52``)
     - after
   * - insertion delay, core_clk
     - 376.6 ps
     - 332.0 ps
   * - skew among sinks without offset
     - 30.6 ps
     - 32.2 ps
   * - macros, mean offset (plan -50)
     - -49.2 ps
     - -54.9 ps
   * - issue registers, mean offset
     - -142.2 ps (plan -150)
     - -120.6 ps (plan -120)
   * - issue registers, latency
     - 203 to 222 ps
     - 176 to 208 ps
   * - clock gate cells
     - 80
     - 772
   * - hold buffers, share of standard-cell area
     - 9.24%
     - 2.94%
