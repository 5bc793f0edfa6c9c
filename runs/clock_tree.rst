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
