First full pass to GDS
======================

The flow ran from synthesis to a routed GDS with ``make final`` at commit
``87e3425``: clock trees with the skew schedule, repair at both corners,
global routing with repair, detailed routing, repair on extracted wires,
fillers, and the GDS merge. The whole sign-off then ran on it with
``signoff run signoff/rx_deaggregator.toml -j 4``.

Routing
-------

The first detailed route stopped with 529 markers that no further iteration
removed, all on M4 at the pin columns of the two east descriptor register
files. Those files have a pin on every M4 track of their edge, and their
ground straps start 48 nm inside it. An M5 track lay over the pin column, so
the router reached each pin by a via whose M4 end ran into the strap:

.. code-block:: text

   288 Metal Spacing | M4
   128 Short | M4          srcs: net:_013745_ net:VSS  (57.491, 266.544) - (57.504, 266.592)
    82 Lef58EolKeepOut | M4

The west files of the pairs are mirrored, and no M5 track crosses their pins.
Moving each east file by three sites (0.162 um) does the same for it, and the
route then ended with no marker. Routing with wires allowed off the tracks,
or with vias held inside the pins, left the same 529.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - standard cells
     - cell area (um2)
     - utilization
   * - timing repair after the tree
     - -129.1
     - -54,977
     - 7.4
     - 79,647
     - 10,610
     - 54.5%
   * - global route with repair
     - -137.6
     - -62,768
     - 7.5
     - 83,266
     - 10,875
     - 54.9%

Both are read at SS with estimated wires. The failing ends are the issue
outputs.

Sign-off
--------

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, lvs, parasitics,
         corners, crossings, rtl, coverage, macros, bench, gatesim, power, ir, routing
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 24 pins over; worst u_issue_realigner.u_staging.g_row[0].g_bank[0].u_clock_gate.u_icg/SE 0.3564 ns (at most 0.32)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: core_clk, txf_clk
   FAIL  slack        29 of 36 items passed
         fail output_setup/func/SS: -0.1149 ns, u_issue_realigner.u_staging.issue_data[793]$_DFF_P_/QN to issue_data[793]; 1028 of 1119 endpoints miss
         fail setup/func/SS: -0.023519 ns, u_ordering_engine.g_queue[1].head[2]$_DFFE_PP_/QN to u_ordering_engine.last_end[5]$_DFFE_PP_/D; 10 of 29941 endpoints miss
         fail output_setup/func/TT: -0.012922 ns; 4 of 1119 endpoints miss
         fail setup/shift/SS: -0.010901 ns, core_reset_n to u_ordering_engine.credit_returned[0]$_DFF_P_/D; 3 endpoints miss
         fail hold/shift/SS: -0.29909 ns, u_ack_crossing.read_gray[1]$_DFF_P_/QN to u_ack_crossing.u_read_gray_sync.g_bit[1].u_first/D; 8 endpoints miss

The run was stopped after about 40 minutes, before drc, clocks, sdc, constrained,
exceptions, mutants, goals, faults and record had reported, to free the
machine for the next build; those checks ran in full on the later builds
(``runs/closure.rst``).

Each failure class and its cause:

- Issue outputs. The worst register gets its clock at 234 ps and needs 201 ps
  more through five inverters to reach its pin, against 320 ps. The tree
  builder could not bring the 1,040 issue registers and latches below about
  200 ps, and reached the 200 ps offset by delaying the other registers. The
  registers also spread up to about 100 um west of the east edge. Their own
  band at the east edge, with a shallower tree, is the next step.
- Setup inside the ordering engine, 10 endpoints by up to 23.5 ps: the queue
  head compare to ``last_end``, which had 45.9 ps at placement with ideal
  clocks. An ECO on the routed database can size these.
- Setup in shift mode, 3 endpoints by up to 10.9 ps: the reset input's
  1,000 ps bound to the credit counters, which the flow's repair does not see,
  because it repairs the functional mode only.
- Hold in shift mode, 8 endpoints by up to 299 ps: ``scan_clk`` enters at the
  south-west corner and reaches the txf tree (latency about 313 ps) long
  before the core tree (about 680 ps), so the ack FIFO's pointer crossings,
  which are false for hold in the functional mode, are same-clock paths here.
- Slew at 24 clock-gate SE pins: the scan enable net is held constant by case
  analysis in the functional mode that the flow repairs, so repair leaves its
  tree alone.
- Unbuffered clock ports: the clock tree stage removes the buffers that the
  tree builder puts between each clock port and its mux, to save latency. One
  buffer must stay.

The clock tree and cell figures come from ``make check_clock_tree`` and
``make check_cells`` on the same database with the slow-corner SPEF:

.. code-block:: text

   insertion delay core_clk: 469.6 ps at u_issue_realigner.u_staging.g_row[2].g_bank[6].data[100]$_DFF_P_/CLK over 13488 sinks, limit 350 ps: FAIL
   skew core_clk: 43.8 ps over 12418 sinks without offset (425.8 to 469.6 ps), limit 80 ps: PASS
   insertion delay txf_clk: 120.3 ps at u_ack_crossing.ack_sequence[13]$_DFF_P_/CLK over 57 sinks, limit 350 ps: PASS
   skew txf_clk: 13.6 ps over 57 sinks without offset (106.7 to 120.3 ps), limit 80 ps: PASS
   skew schedule macros (core_clk, 23 members, 30 pins): mean offset -54.9 ps (min -68.5, max -41.5), plan -50 ps +/- 15 ps: PASS
   skew schedule issue_ports (core_clk, 1040 members, 1040 pins): mean offset -205.1 ps (min -219.3, max -201.4), plan -200 ps +/- 15 ps: PASS
   hold buffers: 13125 cells, 961.7 of 10488.6 um2 standard-cell area (9.17%), limit under 10%: PASS
   SLVT cells: 10849 of 70019 standard cells (15.49%), limit 28%: PASS

The scan shift simulation (``make scan_flush`` on the routed netlist) passed
16 of 16 chains.
