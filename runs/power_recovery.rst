Power and area recovery (release 1.2)
=====================================

Release 1.2 spends less power and area than release 1.1 for the same function
and timing. It is built as a set of stages on 1.1's routed database, so 1.0
and 1.1 rebuild unchanged. This record starts with the analysis of release 1.1
that set the steps and the goals, before any recovery run was judged.

Unless a row names another run, the figures of release 1.1 come from the
clean ``make signoff`` of commit ``ccecfe9`` (final DEF sha256
``93ab230c...``, sign-off folder ``build/signoff/rx_deaggregator_eco``), and
the analysis tables from ``make recovery_analysis`` on that database
(``scripts/recovery_analysis.tcl``, one session for each mode and corner, as
sign-off times them, with the flow's own extraction).

Analysis of release 1.1
-----------------------

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off gives 229.3 mW at the workload. Of that, 92.5 mW is the macro power
that the specification assumes over the macros' Liberty figures (5 mW for each
256x128, 2 mW for each 128x64 and 1.5 mW for each 64x64 macro), and 136.8 mW
comes from the netlist with its parasitics. The standard cells take 52.7 mW.
``scripts/power_breakdown.py`` splits sign-off's ``power/instances.tsv`` by
group and by unit (a gate takes the unit of the registers that it feeds):

.. table:: Release 1.1 at the workload, TT, by group

   =============  ======  ========  ===========  ============  ==========  ========
   group           cells  area um2  internal mW  switching mW  leakage mW  total mW
   =============  ======  ========  ===========  ============  ==========  ========
   macros             23       0.0       80.941         0.177       2.965    84.083
   clock network    1420     712.8        7.946         7.458       0.093    15.497
   registers       13717    5081.3       16.732         3.223       0.096    20.051
   scan path        1276      76.6        0.067         0.068       0.001     0.136
   hold buffers     3304     233.6        0.392         0.311       0.001     0.704
   combinational   40777    4157.6        3.567        12.644       0.126    16.337
   total           60517   10261.9      109.645        23.880       3.281   136.806
   =============  ======  ========  ===========  ============  ==========  ========

The clock network is the clock buffers, the clock muxes and the 772 clock
gates; the scan path is every buffer or delay cell whose output reaches only
scan inputs, lockup latches or scan outputs. Fill, tap and decap cells draw
nothing in the model and are left out.

.. table:: Release 1.1 at the workload, TT, by unit

   =====================  ======  ========  ===========  ============  ==========  ========
   unit                    cells  area um2  internal mW  switching mW  leakage mW  total mW
   =====================  ======  ========  ===========  ============  ==========  ========
   u_reorder_buffer         4040     690.6       46.464         6.214       2.075    54.753
   u_issue_realigner       21058    3905.5       13.130        11.671       0.156    24.958
   u_descriptor_store        336      22.2       21.626         0.195       0.516    22.337
   u_ordering_engine        7606    1016.9       18.292         0.820       0.404    19.517
   u_frame_input            8669    1381.2        5.800         2.847       0.023     8.671
   u_release_engine        13216    2408.8        2.202         1.293       0.091     3.586
   u_boundary_tracker       1513     219.2        0.698         0.427       0.004     1.129
   u_ack_crossing           1454     260.2        0.716         0.238       0.005     0.960
   u_register_port          2613     354.4        0.700         0.172       0.006     0.877
   reset synchronizers        12       2.6        0.016         0.002       0.000     0.019
   =====================  ======  ========  ===========  ============  ==========  ========

Standard-cell leakage is only 0.32 mW at TT (sign-off's power corner); SLVT
logic cells leak 0.157 mW of it. An LVT twin leaks 9.6% of its SLVT cell and
draws about 8% less internal power per transition (BUFx2, TT tables), and an
RVT cell leaks another ten times less. What a step can save is therefore
tenths of a milliwatt, against 229.3 mW, most of which is the macros.

Scan-path delay cells
~~~~~~~~~~~~~~~~~~~~~

The chains were traced from each ``scan_in`` through every flop and lockup
latch to its ``scan_out``, and each hop's padding (the cells whose output
reaches only the next scan element) was timed in both modes at FF and SS.
``scripts/recovery_tables.py`` sorts the hops by where they sit, by the clock
groups of sign-off's clock sinks (the txf tree, the core tree, and the issue
registers, which run about 120 ps ahead of the core tree):

.. table:: Scan padding of release 1.1 by place; power at the workload (TT)

   =========================  ======  ======  =====  ========  ========  ==========  ================
   place                      hops    padded  cells  area um2  power uW  median pad  under 20 ps
                                                                         ps (FF)     without the pad
   =========================  ======  ======  =====  ========  ========  ==========  ================
   chain head                 16      16      66     5.2       0.1       115.6       0
   chain tail                 16      16      72     4.5       16.9      118.9       3
   issue into a lockup latch  4       1       2      0.1       1.2       31.4        1
   lockup latch into core     5       4       5      0.3       7.6       36.3        0
   txf into a lockup latch    1       0       0      0.0       0.0       0.0         0
   within core                12,602  658     810    48.0      48.0      14.5        643
   within issue               1,030   253     321    18.3      62.0      13.7        249
   within txf                 51      0       0      0.0       0.0       0.0         0
   =========================  ======  ======  =====  ========  ========  ==========  ================

The last column counts the padded hops whose hold would fall under the
recovery's 20 ps margin in some mode or corner without their padding, with
``scan_in`` timed from the falling edge as release 1.2 does (below).

- Chain heads carry 115 ps of padding each. With ``scan_in`` timed from the
  rising edge against the mean clock arrival and a minimum delay of 0, the
  first flop of a chain is held only by the path from the pin, so the repair
  padded every head up to the lateness of that flop's leaf. The cells draw
  nothing in the functional mode, since ``scan_in`` is held there.
- Chain tails carry 119 ps each for the mirror case: ``scan_out`` with a
  minimum output delay of 0 against the mean arrival, from a last flop whose
  leaf is early. These cells toggle with the last flop in the functional
  mode (16.9 uW).
- Every hop between the trees or between the issue registers and the core
  tree already passes through one of release 1.0's five lockup latches, so
  no padding sits at a clock-group boundary.
- The rest, 1,131 cells on 911 hops, sits within one tree, where consecutive
  flops hang on different leaf buffers. The shift mode's hold there is the
  local skew at FF (up to 120 ps between the late capture and the early
  launch arrival, before common-path pessimism is removed) against a clock-to-output of about 30 ps. The median
  pad is 14.5 ps, and 892 of the 911 hops need it. A lockup latch (DLLx1,
  0.219 um2) takes the room of 3.75 HB1xp67 delay cells and adds a clock pin
  that toggles with the functional clock (the five latches of release 1.0
  draw 0.7 to 2.0 uW each at the workload, against about 0.1 uW for a
  delay cell), so a latch at one of these hops would cost more than the one
  or two cells that it replaces.

Functional-mode hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3,304 functional hold buffers take 233.6 um2 and 0.704 mW. For each one
the analysis has its delay and the hold slack at its output in both modes at
FF and SS; ``scripts/recovery_plan.py`` removes a buffer only where every
endpoint behind it keeps the margin in all four analyses, with the delay of
every buffer already removed above or below it on the same tree counted
against it.

.. table:: Delay cells that can go, by hold margin (release 1.1 analysis)

   ==========  ===============  ===============  ===========  ===========
   margin ps   hold buffers     scan padding     area um2     power uW
   ==========  ===============  ===============  ===========  ===========
   10          786              742              (not used)   (not used)
   15          390              319              (not used)   (not used)
   20          181              138              20.5         38.0
   ==========  ===============  ===============  ===========  ===========

The scan padding at 20 ps is the 39 head cells, the 40 tail cells that the
tail latches make needless, and 59 cells within the trees.

By endpoint (``make recovery_hold_endpoints``, ``scripts/hold_buffer_endpoints.tcl``:
each endpoint's worst hold path in the functional mode at FF and at SS, and
the delay of the cells named ``holdN`` on it, functional and scan-path ones
alike), 2,715 of 32,074 endpoints have hold buffers on their worst path. Without them, 1,642 would still meet hold at both
corners, 1,080 with 10 ps to spare, and 99 with the recovery's 20 ps; the rest
need their padding. Most functional
hold buffers guard frame inputs and flop-to-flop paths that sit between 10
and 20 ps at FF, where the repair's 10 ps margin put them.

Slack by endpoint
~~~~~~~~~~~~~~~~~

``scripts/slack_histogram.py`` reads sign-off's per-endpoint slack. Functional
setup at SS has nothing within 10 ps of failing (worst 13.7 ps, 81 endpoints
between 10 and 20 ps); functional hold at FF has 205 endpoints under 10 ps
(worst 2.9 ps, the frame inputs) and 6,930 between 10 and 20 ps, the wall that
hold repair leaves at its margin.

.. table:: Release 1.1, sign-off slack by endpoint

   ============  ============  ===========  ============  ===========
   slack         setup, func   hold, func   setup, shift  hold, shift
                 SS            FF           SS            FF
   ============  ============  ===========  ============  ===========
   under 0 ps    0             0            0             0
   0 to 10 ps    0             205          0             0
   10 to 20 ps   81            6,930        0             6,274
   20 to 30 ps   428           8,407        0             8,227
   30 to 50 ps   551           6,238        0             6,226
   50 to 100 ps  253           5,085        7             5,029
   100 to 200    1,789         4,903        31            3,824
   200 to 500    5,818         306          2,993         307
   500 and over  23,238        0            29,077        5
   endpoints     32,158        32,074       32,108        29,892
   worst, ps     13.7          2.9          84.0          10.1
   ============  ============  ===========  ============  ===========

SLVT cells
~~~~~~~~~~

Of 10,153 SLVT cells, 1,420 are on the clock network (tree, muxes, gates)
and stay, and 8,733 are logic. By the worst setup slack through them at SS:

.. table:: SLVT logic cells of release 1.1 by setup slack at SS

   ==========  ======  =============
   slack ps    cells   leakage uW
   ==========  ======  =============
   under 30    884     20
   30 to 60    2,234   57
   60 to 100   2,590   38
   100 to 200  2,473   36
   200 and up  552     7
   ==========  ======  =============

Cells that can take one drive less, at 80 ps of setup slack or more and
outside the clock network, registers, delay cells and port cells: 5,781, for
136.9 um2 and 1.145 mW of internal power.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The margins come from comparing the flow's extraction with sign-off's on
release 1.1, endpoint by endpoint (flow minus sign-off, in ps):

.. table:: Release 1.1, flow slack minus sign-off slack by endpoint

   ==============  =========  ===============  ===============
   check           endpoints  all, min to max  under 50 ps
   ==============  =========  ===============  ===============
   setup, SS       32,158     -41.6 to +17.2   -32.2 to +7.2
   hold, FF        32,074     -13.7 to +16.7   -7.6 to +9.2
   hold, SS        32,074     -20.6 to +32.1   -3.2 to +6.5
   hold, shift FF  29,892     -19.1 to +16.7   -7.6 to +9.2
   ==============  =========  ===============  ===============

Near-critical endpoints read up to 7.2 ps better in the flow at SS setup and
9.2 ps better at FF hold. A swap keeps 30 ps of setup and a removal 20 ps of
hold on the flow's figures, so each ends at least 10 ps from failing in
sign-off even where the flow is most optimistic.

The plan
--------

1. Shift mode. ``scan_in`` is timed from the falling edge of ``scan_clk``
   (``constraints/release_1.2/shift.sdc``), as the tester and the adapter top
   drive it, and each chain ends on a lockup latch that is open while the
   clock of its last flop is low, so ``scan_out`` changes half a period after
   that flop's edge. The head and tail padding then goes, and the padding
   within the trees goes only where the hop keeps the margin. No latch is put
   within a tree, for the cost given above; the five latches of release 1.0
   already cover every hop between clock groups.
2. Thresholds and sizes. Each SLVT logic cell becomes its LVT twin, of the
   same footprint, where every path through it keeps 30 ps of setup and the
   other loads of its input nets lose no hold below 20 ps; then each logic
   cell with 80 ps or more tries one drive less under the same test. Registers,
   clock gates, clock-network cells, delay cells and port cells keep theirs.
   RVT is not used: LVT logic leaks 0.067 mW in all, and an RVT cell is about
   twice as slow.
3. Hold buffers. The plan's functional hold buffers go, with the margins
   above.

Then the usual ECO steps follow: legalizing the latches with every other
cell locked, routing the nets whose pins changed or moved, a repair round in
each mode that pads only what fails, fill and GDS.

Goals
-----

Set from the analysis above before the first sign-off run of the recovery:

.. list-table:: Estimated gains and the goals of release 1.2
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - ``power_mw``
     - 229.306 less 0.268: thresholds 0.100 (two thirds of 0.150), sizes
       0.150 (a fifth of the candidates' 1.145 mW of internal power, two
       thirds kept), hold buffers 0.026, scan path -0.008 (138 cells 0.012, 16
       latches about 0.020)
     - at most 229.03
   * - ``cell_area_um2``
     - 10,261.9 less 107: sizes 90 (two thirds of 136.9), hold buffers 11.8,
       scan path 5.2 (8.7 less 16 latches at 0.219)
     - at most 10,154
   * - ``cells_added``
     - 16 latches and a few repair cells
     - at most 100
   * - ``cells_removed``
     - 319 delay cells in the plan
     - at most 400
   * - ``cells_resized``
     - 6,945 threshold and 5,781 size candidates
     - at most 13,000
   * - ``cells_moved``
     - every cell of release 1.1 is locked
     - 0
   * - ``nets_rerouted``
     - three nets for each resized candidate
     - at most 25,000

Review
------

One reviewer with no part in the plan worked the cases of the brief through
the record and the stage scripts before the first sign-off run of the
recovery, and found eight faults, rows P1 to P8 of the design review. Two of
them changed the plan: stacked hold buffers around an inverter pair passed
one at a time (now linked through buffers and inverters, and every removal is
checked again on the live timing), and cells that the functional mode does
not time, the ``scan_clk`` feed and the ``scan_enable`` tree, read as having
endless slack and were down-sized (they now keep their master). Only cells
that hold repair put in are removed, so the 71 slew buffers in the first plan
stay, and the plan removes 228 cells: 16 at chain heads, 51 within the trees,
161 functional hold buffers.

The steps as built
------------------

``make recovery_final`` runs, on release 1.1's routed database:

#. ``flow/recovery.tcl``, in one session with both corners and 1.1's
   parasitics, inside the router's incremental session:

   - the plan's 228 delay cells go; three of them are put back because the
     live timing reads a load under 20 ps once the earlier removals are in;
   - a lockup latch (``scan_lockup_tail_<chain>``, DLLx1) ends each chain,
     where the path to ``scan_out`` leaves every functional load behind, on
     the clock leaf of the chain's last flop;
   - 4,747 of 7,025 SLVT cells with 30 ps of setup take their LVT twin;
   - down-sizing in passes: every cell with 30 ps of setup tries the next
     smaller drive, kept where setup keeps 30 ps, no load of its input nets
     loses hold below 20 ps and its output stays under 240 ps of slew;
     4,532, 742, 289, 101, 44, 6 and 4 cells in seven passes, 4,580 cells in
     all, and 4 hold buffers take a shorter delay cell;
   - cells that keep their master: the clock network, clock gates, lockup
     latches and synchronizer flops, port cells, cells that the functional
     mode does not time, and cells with under 200 ps of shift-mode setup at
     SS (the reset pins' paths while ``scan_mode`` is high);
   - the latches are legalized with every other cell locked, and the 10,692
     nets whose pins changed or moved are routed again.
#. ``flow/recovery_repair.tcl``: one repair round on extracted wires in the
   functional mode, with a hold margin just under zero; it must leave 10 ps of
   setup and hold by the flow's extraction.
#. ``flow/recovery_inputs.tcl``: the frame inputs' hold at FF, timed as
   sign-off times it (below).
#. ``flow/recovery_shift.tcl``: the same in the shift mode with release 1.2's
   shift constraints; then fill and ``flow/recovery_final.tcl`` (cells freed,
   removed cells listed, DEF, netlist, parasitics) and the GDS merge.

``scripts/recovery_frozen.py`` writes the removed cells into the ``[frozen]``
table of ``signoff/rx_deaggregator_recovery.toml``.

Attempts at the area goal
-------------------------

The first sign-off run of the recovery passed every check but the area goal.
Each later attempt was judged at the layout's own cell area (the same figure
as sign-off's ``cell_area_um2``) before the next sign-off run:

.. list-table:: Attempts, cell area against the goal of at most 10,154 um2
   :header-rows: 1

   * - attempt
     - change
     - um2
     - outcome
   * - A
     - one drive down from 80 ps, threshold swaps, removals
     - 10,188.9
     - first sign-off run: area goal missed; 228.58 mW, every other check
       passes
   * - B
     - passes from 50 ps, no slew bound
     - 10,180.5
     - 355 slew and 27 capacitance misses, 303 buffers put in by repair
   * - C
     - passes with a 240 ps slew bound, shorter hold buffers
     - 10,169.3
     - no limit miss
   * - D
     - passes from 30 ps
     - 10,163.6
     - no limit miss
   * - E
     - scan flops too, passes until none changes
     - 10,153.3
     - sign-off: frame-input hold at FF 2.79 ps, under release 1.1's 2.88 ps
   * - F
     - E, and one delay cell at six frame inputs
     - 10,153.7
     - release 1.2

In E the smaller scan flops load their leaves less, so the mean clock
arrival, from which the frame inputs' budget counts, came about 0.1 ps
earlier, and every frame input lost 0.1 ps of hold. ``flow/recovery_inputs.tcl``
therefore times the fast corner with the parasitics read before the
constraints, as sign-off does, and puts an HB1xp67 at each flop that the
flow reads under 5.7 ps (1.1's 2.88 ps and the 2.8 ps by which the flow reads
these endpoints better than sign-off). A first version extracted without
annotating the timer, read 1,271 endpoints as short and padded them all; the
stage now refuses more than 50.

What failed on the way
----------------------

- The first frozen check reported 568 moved cells: a swap keeps a cell's
  origin, which a mirrored cell has on its right edge, so a smaller mirrored
  cell's placed corner moved by the width that it lost. The stage sets the
  corner back after each swap. The same run reported the scan outputs' logic
  as changed by the tail latches; ``scan_out*`` is now listed.
- In a trial build the shift stage read -13.1 ps of setup: the functional
  session had swapped and down-sized cells on the reset pins' shift-mode
  paths, which it does not time. Cells with under 200 ps of shift-mode setup
  keep their master since. The same round padded 87 endpoints that met hold
  narrowly, which the shift stage's margin just under zero now leaves alone.
- Without ``FLOW_HOOKS`` a hand run of the repair stage skipped the repair
  and read -31 ps of hold on estimated wires; the stages run from make only.

Results
-------

The figures of release 1.2 come from the recovery build of commit
``301bf71`` (final DEF sha256 ``7ce4c8e961521c21...``) and its sign-off run
``signoff run signoff/rx_deaggregator_recovery.toml -j 10 --record``
(``runs/signoff.csv``, ``rx_deaggregator_recovery``), the tables from ``make
recovery_tables`` on that build, and release 1.1's from the clean run named
at the top. A clean ``make signoff`` of commit ``e6ce5c0`` rebuilt the same
DEF and gave SIGNOFF PASS with 32 checks, record among them, and every own
check passed.

.. table:: Release 1.1 against release 1.2

   ================================  ==========  ==========  ==========
   figure                            1.1         1.2         change
   ================================  ==========  ==========  ==========
   power at the workload, mW         229.306     228.442     -0.864
   internal, mW                      109.645     109.225     -0.420
   switching, mW                     23.880      23.498      -0.382
   leakage, mW                       3.281       3.219       -0.062
   standard-cell area, um2           10,261.9    10,153.7    -108.2
   standard cells                    60,494      60,291      -203
   SLVT share of cells               16.78%      8.97%
   LVT share of cells                83.22%      91.03%
   RVT share of cells                0           0
   hold buffers, share of area       2.92%       2.80%
   hold buffers                      4,407       4,188       -219
   ================================  ==========  ==========  ==========

Against the estimates: the threshold swaps and sizes gave about 0.8 mW where
the analysis expected 0.25 mW, since smaller cells also load their drivers
less (switching fell by 0.38 mW), and 97.1 um2 of area where it expected 90.
The removed hold buffers gave 14.9 um2 (11.8 expected); the scan path lost
0.004 mW and the clock network gained 0.034 mW, the sixteen tail latches'
clock pins. The goals hold: 228.442 mW against at most 229.03, and 10,153.7
um2 against at most 10,154, which only attempt F reached.

.. table:: Release 1.2 at the workload, TT, by group

   =============  ======  ========  ===========  ============  ==========  ========
   group           cells  area um2  internal mW  switching mW  leakage mW  total mW
   =============  ======  ========  ===========  ============  ==========  ========
   macros             23       0.0       80.941         0.177       2.965    84.083
   clock network    1420     712.8        7.962         7.476       0.093    15.531
   registers       13733    5074.7       16.707         3.174       0.092    19.972
   scan path        1211      71.4        0.064         0.068       0.000     0.132
   hold buffers     3150     223.4        0.380         0.301       0.001     0.681
   combinational   40777    4071.5        3.172        12.302       0.069    15.543
   total           60314   10153.7      109.225        23.498       3.219   135.942
   =============  ======  ========  ===========  ============  ==========  ========

.. table:: Sign-off worst slack, ps, release 1.1 / release 1.2

   =========  ==============  ==============  ==============  ==============
   corner     setup func      hold func       setup shift     hold shift
   =========  ==============  ==============  ==============  ==============
   SS         13.7 / 14.2     24.7 / 19.9     84.0 / 93.6     29.7 / 29.7
   TT         81.0 / 82.1     15.7 / 14.9     338.0 / 346.4   17.2 / 17.3
   FF         113.5 / 114.5   2.9 / 3.0       477.3 / 483.0   10.1 / 10.5
   =========  ==============  ==============  ==============  ==============

No figure falls under release 1.1's or 10 ps, whichever is lower. Endpoints
within 10 ps of failing: none at SS setup before or after, 205 before and 195
after at FF hold. The histograms show no new wall:

.. table:: Sign-off slack by endpoint, release 1.1 / release 1.2

   ============  ===============  ===============  ===============  ===============
   slack         setup func SS    hold func FF     setup shift SS   hold shift FF
   ============  ===============  ===============  ===============  ===============
   under 0 ps    0 / 0            0 / 0            0 / 0            0 / 0
   0 to 10 ps    0 / 0            205 / 195        0 / 0            0 / 0
   10 to 20 ps   81 / 57          6,930 / 6,901    0 / 0            6,274 / 6,229
   20 to 30 ps   428 / 445        8,407 / 8,219    0 / 0            8,227 / 8,046
   30 to 50 ps   551 / 804        6,238 / 5,994    0 / 0            6,226 / 5,973
   50 to 100 ps  253 / 1,504      5,085 / 5,056    7 / 7            5,029 / 5,008
   100 to 200    1,789 / 1,745    4,903 / 5,244    31 / 952         3,824 / 4,139
   200 to 500    5,818 / 4,983    306 / 481        2,993 / 2,129    307 / 476
   500 and over  23,238 / 22,636  0 / 0            29,077 / 29,036  5 / 37
   ============  ===============  ===============  ===============  ===============

Setup slack moved from the far bins into 30 to 100 ps, as spare slack was
spent on power; nothing new sits under 30 ps. The flow read near-critical
hold at FF up to 11.3 ps better than sign-off on release 1.2 (9.2 ps on 1.1),
which the 20 ps margin still covers.

Within the trees, 1,082 scan-path delay cells stay on 904 hops (median 14 ps
each); the heads keep only their port buffers and slew buffers, and the tail
cells are the slew buffers between the last flop and the ``scan_out`` pin,
now behind the latch. Clock tree (``make recovery_checks``): ``core_clk``
insertion 333.4 ps with 33.3 ps of skew, the macros' offset -55.1 ps and the
issue registers' -121.0 ps, ``txf_clk`` 176.2 ps and 10.9 ps; every chain
flushes on the routed netlist. Static IR drop is 1.46% (10.2 mV), against
1.47% for release 1.1.

Size of the recovery (sign-off ``frozen``): 22 cells added (the 16 tail
latches and the 6 frame-input delay cells), 225 removed, 8,249 resized (a
threshold swap and a smaller drive count alike), 0 moved and 16,543 nets
rerouted, within the goals of 100, 400, 13,000, 0 and 25,000.
