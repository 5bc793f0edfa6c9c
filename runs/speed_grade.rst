1.1 GHz grade (release 2.0)
===========================

Release 2.0 is a faster grade of the block for the adapter's next product:
``core_clk`` at 1.1 GHz (909 ps) with release 1.1's function, in the outline
and with the pins of release 1.2, so that the adapter top can take either
grade. ``txf_clk`` and ``scan_clk`` keep their periods. The limits are those
of ``signoff/rx_deaggregator_1100mhz.limits.toml``: the west frame inputs keep
450 ps outside the block, the east outputs and the credit inputs get 65% of
the cycle (591 ps), ``ack_*`` keeps 510 ps on ``txf_clk``, and every
``set_max_delay`` bound is one ``core_clk`` period. The project's own targets
stay as they were (insertion at most 350 ps, skew at most 80 ps, the schedule
within 15 ps of plan, hold buffers under 10% of the area, SLVT at most 28%).

This record starts with the analysis of release 1.2 against the grade's
constraints, done before the grade's first flow run.

Analysis of release 1.2 at 909 ps
---------------------------------

``make grade_analysis`` times release 1.2's routed database (final DEF sha256
``7ce4c8e9...``, built by ``make recovery_final`` from commit ``25cae2d``)
with ``constraints/release_2.0`` in both modes at SS, TT and FF, one session
for each mode and corner, with the parasitics read before the constraints as
sign-off reads them (``scripts/grade_analysis.tcl``). ``scripts/grade_classes.py``
sorts every endpoint by the class of its worst path, the first matching rule
winning: issue outputs and ``credit_ready``; credit and frame inputs;
``ack_*``; crossing and asynchronous-input bounds (a port at either end, or
two clocks); paths into the issue registers; the boundary tracker's carry of
the next start (from ``next_start``, ``tlps_left``, ``tlp_index``, the held
descriptor or the decoded beat to any register of the tracker); the source
advance (from the release engine or a descriptor register file into the
release engine, which is the pick and step loop behind
``next_frame_within_three_cycles`` with the descriptor read); other macro
paths; scan paths through lockup latches; other register paths. Only the
worst path of each endpoint is kept, so an endpoint counts once, in the class
of that path.

Only the slow corner fails setup, and only the shift mode's reset bound fails
outside the functional mode. No endpoint fails hold at any corner.

.. table:: Release 1.2 with the grade's constraints, failing endpoints by class

   ==============================================  =====  ========  ===========================
   class (functional mode, setup at SS)             fail  worst ps  needs
   ==============================================  =====  ========  ===========================
   issue outputs and ``credit_ready``                467     -14.7  skew schedule, sizing
   paths into the issue registers                    652     -72.5  skew schedule, placement,
                                                                     synthesis
   carry of the next start                            61     -50.0  synthesis, sizing, Vt
   source advance: pick, step, descriptor read       566     -71.0  synthesis, sizing, Vt
   other register paths                              576     -78.6  synthesis, sizing, Vt
   frame inputs                                        0      +5.0  none
   credit inputs                                       0     +62.2  none
   other macro paths                                   0     +80.4  none
   crossing bounds                                     0    > +100  none
   reset bound, shift mode                            15     -25.9  buffering of the reset
   hold, every class, SS, TT and FF                    0      +5.6  none (frame inputs at FF)
   ==============================================  =====  ========  ===========================

At TT and FF nothing fails setup in either mode. In all, 2,322 endpoints fail
at SS in the functional mode and 3,838 have less than 50 ps. Release 1.2 met
1,000 ps with 14.2 ps to spare, and 909 ps takes 91 ps from every register
path, so the failing register paths are spread over most units rather than
a few long cones. By the endpoint's unit, the worst are the grant allocator
(-78.6 ps, a path that the functional ECO of release 1.1 patched in), the
issue realigner's staging (-72.5 ps), the release engine's cursors (-71.0 ps),
the ordering engine (-67.4 ps) and the register port's counter (-60.3 ps).
All of these were synthesized for 1,000 ps.

The east budget
~~~~~~~~~~~~~~~

At 909 ps the issue bus must reach its pins 288 ps after the clock edge at
the port (909 - 30 of uncertainty - 591 outside). Release 1.2's worst issue
bit spends 190.9 ps in its clock branch (the mux at 51.5 ps, the issue root,
a tap that drives 24 leaf buffers with 95 fF in 47 ps, and a leaf of 32
registers in 60 ps), 72.6 ps in the register's clock to QN (SDFHx2, 6.6 fF)
and 39.1 ps in the port buffer (BUFx2) and its wire: 302.7 ps, 14.7 short.
The issue branch is only 120 ps ahead of the main tree, whose deepest sink
already sits at 333 ps of the 350 allowed, so the offset cannot grow by
delaying the rest of the tree. It has to come from a faster issue branch
(leaves of 16 registers and four taps, which we expect to take about 25 ps
off its two heavily loaded stages) and from a stronger port buffer and register.

The same registers are where the core reset lands. Every issue data register
takes ``reset ? 0 : select`` (the staging clears its select in reset rather
than 1,024 data bits), so the synchronized core reset fans out through
twelve cells to the selects and arrives 773 ps after its launch, against
a capture that the issue branch moves 160 ps earlier. That is the -72.5 ps
class above. Clocking the reset synchronizer's second stage from the issue
branch gives the reset the same offset at both ends of that path and 120 ps
more towards every other register; the cost is 120 ps less hold on the reset's
short paths, which hold repair has to pay for in delay cells.

Frame inputs and the fixed latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame inputs keep 450 ps outside, so their paths lose the whole 91 ps:
the block has 429 ps from the mean clock arrival less the register's setup.
Release 1.2's worst frame input uses 334 ps of that, 290 of it in four
inverters that setup repair put in (``rebuffer*``), and meets setup with
5.0 ps; the 38 frame endpoints under 100 ps of setup all keep 95 ps or more
of hold at FF. The class fails nothing, and is watched at every step.

The two fixed latencies of the specification are counted in cycles (the next
start carried into the following beat in one cycle, a source advancing to its
next frame within three), and neither loop may take a register stage (the
planted faults ``start_carry_two_cycles`` and ``next_frame_one_cycle_late``
fail the bench). At 909 ps both fail on release 1.2: the tracker's walk from
``next_start`` to ``group_index`` by 50.0 ps and the release engine's pick and
step loop by 71.0 ps. They are register paths synthesized for 1,000 ps, and
their fix is synthesis, sizing and threshold at 909 ps.

Review
------

The analysis and the plan were reviewed independently before the first flow
run, with timing sessions of the review's own on release 1.2's database. Its
twelve findings are rows S1 to S12 of ``doc/design_review.rst``. The ones that
changed the analysis or the plan:

* The first class rules matched the carry and the source advance by one end
  only and gave them +56.6 ps and more than +100 ps; they fail by 50.0 and
  71.0 ps. The rules now take both ends, and lockup latches no longer count
  as bounds (S3, S8).
* With the reset path cut, 84 issue registers still fail, the worst by
  55.2 ps from ``u_issue_realigner.unit_select[36]``, a 256-load select that
  runs through 435 ps of inverter chains to the east band. No offset serves
  both the pin and this path on release 1.2's placement (S1). The grade's
  placement is judged on this class before anything else changes.
* The frozen pin order: release 1.0's flow orders the ``issue_data`` pins by
  the heights of their registers after placement, so a new placement would
  give a new order (S2). The grade takes those pins from release 1.2's
  committed abstract at the floorplan, before global placement.
* Stages before the tree time with ideal clocks, so the paths into the issue
  registers look 145 ps easier than they are (S5). The grade gives the
  schedule's offsets to placement and its repair as ideal latency.
* Stronger port buffers and flops alone gain about 5 ps on the east outputs
  (S4), and the reset synchronizer on the issue branch costs 70 to 90 ps of
  hold at FF, not 120, on paths that keep 82 ps (S7).

Plan
~~~~

The grade is a new implementation from synthesis, with release 1.1's patched
RTL unchanged, by the stage scripts of release 1.0 with the grade's own
settings file (``flow/grade_1100.tcl``), constraints
(``constraints/release_2.0``) and skew schedule
(``flow/grade_1100_skew_schedule.csv``):

#. Synthesis at 909 ps, so that the register paths get their structure and
   threshold mix from the real period.
#. The floorplan of release 1.0 to 1.2 (the same script, die and macros,
   since no macro path is under 80 ps), with the ``issue_data`` pins of
   release 1.2's abstract.
#. The schedule's offsets (issue registers -145 ps, macros -50 ps) as ideal
   latency in global placement and the placement repair; the issue registers
   and the reset synchronizer's second stage held in the east band.
#. A faster issue branch (leaves of 16 registers under four taps), BUFx4f port
   buffers on the issue bus, and the reset synchronizer's second stage on
   the issue branch.
#. Scan with release 1.2's interface built in (a lockup latch at each chain's
   tail on its last flop's leaf), and chains rebuilt from whole clock leaves
   after the tree, counting the shift-mode delay cells against release 1.2's
   1,082.
#. Setup repaired with 10 ps in hand, hold as before; each build judged at
   placement and after the tree on the flow's reports, and on the routed
   database by ``make grade_analysis_final`` before sign-off runs.

An RTL change is kept in reserve for a class that this plan and one build
show cannot close otherwise; the select fan-out of S1 is the candidate.

Builds
------

Each build ran the whole flow from synthesis to GDS (eight to ten minutes
on eight threads) and was judged on the flow's reports after placement, the tree
and global routing, and on the routed database by ``make grade_analysis_final``
(the analysis above, on the grade's own database). Slack in ps, worst of each
mode and corner; an empty cell has more than 100 ps.

.. table:: Builds of release 2.0, worst slack on the routed database

   =====  ===============================  =====================  ==========  ==========  ==========  ==========
   build  change                           func SS setup (fails)  func TT     func FF     shift SS    hold, FF
                                                                   setup       setup       setup       func/shift
   =====  ===============================  =====================  ==========  ==========  ==========  ==========
   A      the plan after the review        -134.9 (684)           -42.5       +7.9        +93.9       +11.5/+11.5
   B      issue data registers seeded at   -1.8 (1)               +62.3       +94.9       +29.2       +10.8/+10.8
          their pins' heights
   C      every issue port register        +18.1 (0)              +75.5                   +25.1       +11.6/+11.6
          seeded
   D      schedule planned from C's tree,  +20.4 (0)              +80.4                   +9.0        +9.5/+11.7
          unloaded clock buffers removed
   =====  ===============================  =====================  ==========  ==========  ==========  ==========

Build A closed every register class that release 1.2 failed: the carry of the
next start, the source advance, the grant allocator and the paths into the
issue registers all met at SS once synthesis worked to 909 ps and placement
saw the early capture, and the shift mode's reset bound met too. It left the
east outputs 134.9 ps short, with 666 failing endpoints. The worst issue bit
(``issue_data[797]``) spent 202.4 ps reaching its register's clock pin, 59.1 ps
to QN and then four INVx5 repeaters and a port buffer (161.4 ps), because the
pins now came from release 1.2's abstract while placement put the registers
where their inputs pulled them: a median of 47 um and up to 298 um from their
pins, against 30 and 65 um in release 1.2, whose pins followed its registers.

Build B fixed each issue data register at its pin's height in the east band
while global placement put the rest around it (``issue_registers_at_pins``);
after placement every register lay within 0.4 um of its pin's height. The
selects then reached the registers in time (the class of paths into the issue
registers kept +57.8 ps after the tree, by the flow's estimate), and only
``issue_valid`` failed, by 1.8 ps, because its register and those of the other
issue controls and ``credit_ready`` were not seeded. Build C seeds them all and
meets every class.

The built branch put the issue registers 113.5 ps ahead of the main tree at SS,
not the planned 145, because the main tree came out faster (302.9 ps of mean
reference latency, against about 311 ps in release 1.2). The schedule was then
planned from the built tree (-115 ps for the issue registers and -105 ps for
the reset synchronizer's leaf) and build D placed against that. In build C
the leaf chains had moved the latches off a leaf of the tree that clocked
nothing else, which left two tree buffers with no load and a clock net with no
parasitics, and the clock tree check stopped on it; the reorder now removes
such buffers.

Scan chains
-----------

The chains are stitched with a lockup latch at each tail, as release 1.2 has
them, and rebuilt from whole clock leaves after the tree
(``scan_leaf_chains``): each leaf goes whole to the segment of its clock and
group that holds most of it, segments are then balanced by moving leaves at
the region edges, and the groups follow each other by distance. On build D's
tree the reorder took the hops between clock leaves from 8,330 to 1,218,
against 1,237 leaves in all (leaf buffers and clock gate outputs), so each
leaf's flops are consecutive; chains run
from 847 to 867 flops (851 to 905 in release 1.2). On release 1.0's own flow
the same setting takes the hops from 1,491 to 1,097 and the scan-only hold
cells of the routed netlist from 1,103 to 654.

``make grade_scan_padding`` counts the scan-only cells of release 2.0 by place,
as the recovery's record does for release 1.2 (``scripts/recovery_tables.py``,
power at the workload at TT from the grade's sign-off run):

.. table:: Scan padding of release 2.0 by place

   =========================  ======  ======  =====  ========  ========  ==================
   place                      hops    padded  cells  area um2  power uW  median pad ps (FF)
   =========================  ======  ======  =====  ========  ========  ==================
   chain head                 16      16      54     4.1       0.1       78.0
   chain tail                 16      16      66     4.5       14.2      114.1
   issue into a lockup latch  4       3       3      0.2       0.7       13.1
   within core                12,602  434     525    30.9      39.2      15.0
   within issue               1,030   439     448    26.2      104.6     13.1
   other hops                 73      0       0      0.0       0.0       0.0
   =========================  ======  ======  =====  ========  ========  ==================

Within the trees, 973 scan-path cells sit on 873 hops, against 1,082 on 904
in release 1.2, and every scan-only cell together is 1,096 against 1,211. The
gain is smaller than the hop count suggests, for two reasons: the issue
group's padding and the chains' ends. The issue group's 1,030 hops carry 448 cells, although its 79
leaves give only about 80 leaf changes: its registers (SDFHx4, beside their
pins) launch fast into neighbours whose leaf is later by up to 17 ps, and the
group's shift hold at FF needs about 13 ps on most hops. ``make
grade_scan_ends`` estimates each padded hop's room without its cells (hold
slack less their delay, the least over the four analyses, wire load left
unchanged): of the 439 padded hops, 364 would keep 10 ps or more, 73 between
0 and 10 ps and 2 would miss, with a median of 11.8 ps. So most of these
cells stand for the flow's 10 ps hold margin, which its repair met under its
own parasitic estimates, rather than for a miss at sign-off; the grade's flow has no stage that removes padding again, as release 1.2's
recovery did.

.. table:: Padded hops within the issue group of release 2.0 (``make grade_scan_ends``)

   ============  ===========  =====  ==========================  ===============  ===============  ==================  ==============
   place         padded hops  cells  median delay ps (shift, FF)  room under 0 ps  room 0 to 10 ps  room 10 ps or more  median room ps
   ============  ===========  =====  ==========================  ===============  ===============  ==================  ==============
   within issue  439          448    13.1                         2                73               364                 11.8
   ============  ===========  =====  ==========================  ===============  ===============  ==================  ==============

The heads and tails keep 120 cells (median 78 and 114 ps at FF), and none of
them is hold padding. ``make grade_scan_ends`` (``scripts/scan_ends.py`` on the
tables of ``make grade_scan_padding``) sorts them by the stage whose name they
carry: 32 are the flow's port buffers, 27 come from the design repair's slew
fixing and 61 from the setup repair, none from the hold repair. In the shift
mode these hops keep at least 4,835.8 ps of hold slack and 2,287.5 ps of setup
slack, since the scan ports are timed from the falling edge; in the functional
mode, where the constraints bound scan_in and scan_out by the 909 ps
``set_max_delay`` and check no hold, they keep at least 211.0 ps. The setup
repair buffered these long wires from the edge pins to the chains' first
flops and tail latches against that bound; which slack it saw then was not
recorded. They cost 8.6 um2 and 14.3 uW together (table above).

.. table:: Scan-only cells at the chains' ends of release 2.0 by stage
   (``make grade_scan_ends``)

   ==========  ====  =====  ===========  ===========  ============  ===========  =========================  ==================================  ================================
   place       hops  cells  hold repair  port buffer  setup repair  slew repair  median / max delay ps (FF)  least hold / setup slack ps, shift  least setup slack ps, functional
   ==========  ====  =====  ===========  ===========  ============  ===========  =========================  ==================================  ================================
   chain head  16    54     0            16           29            9            78.0 / 251.9               4,835.8 / 2,315.6                   287.4
   chain tail  16    66     0            16           32            18           114.1 / 252.2              4,998.1 / 2,287.5                   211.0
   ==========  ====  =====  ===========  ===========  ============  ===========  =========================  ==================================  ================================

Results
-------

Build D is release 2.0 (final DEF sha256 ``6814434d...``, the same from the
commits that read release 1.1's patched copy from ``build/eco/source``). Its
sign-off run is ``signoff run signoff/rx_deaggregator_1100mhz.toml -j 10
--record`` (SIGNOFF PASS, 31 checks, with antenna, levels
and record not applicable; the record written is the grade's row set of
``runs/signoff.csv``), and the project's own checks pass on the same
database (``make grade_checks``): insertion 327.5 ps for ``core_clk`` and
117.6 ps for ``txf_clk`` at SS, skew 33.2 and 0.9 ps, the macros at -51.7 ps
(plan -50), the issue registers at -120.3 ps (plan -115) and the reset
synchronizer at -112.9 ps (plan -105), hold buffers 2.80% of the area (4,386
cells), SLVT 25.91% of 64,518 cells, and all 16 chains flush.

.. table:: Sign-off worst slack, ps, release 1.2 at 1,000 ps / release 2.0 at 909 ps

   ======  ===============  ==============  ===============  ==============
   corner  setup func       hold func       setup shift      hold shift
   ======  ===============  ==============  ===============  ==============
   SS      14.2 / 15.3      19.9 / 17.5     93.6 / 18.2      29.7 / 28.3
   TT      82.1 / 73.6      14.9 / 13.0     346.4 / 248.7    17.3 / 18.2
   FF      114.5 / 103.6    3.0 / 8.0       483.0 / 368.3    10.5 / 11.6
   ======  ===============  ==============  ===============  ==============

No endpoint is within 10 ps of failing setup at SS (none in release 1.2), and
23 are within 10 ps of failing hold at FF (195 in release 1.2). The shift
mode's worst setup is the reset pin's 909 ps bound into the grant allocator,
which the shift mode times straight through the reset multiplexers. The flow's
own analysis of the same database read func setup at SS 5.1 ps better and
hold at FF 1.5 ps better than sign-off.

.. table:: Failing endpoints by class at 909 ps, release 1.2 / release 2.0 (func, setup at SS)

   ==============================================  ===============  ===============
   class                                           release 1.2      release 2.0
   ==============================================  ===============  ===============
   issue outputs and ``credit_ready``              467, -14.7       0, +20.6
   paths into the issue registers                  652, -72.5       0, > +100
   carry of the next start                         61, -50.0        0, > +100
   source advance: pick, step, descriptor read     566, -71.0       0, +20.4
   other register paths                            576, -78.6       0, +28.1
   reset bound, shift mode                         15, -25.9        0, +9.0
   ==============================================  ===============  ===============

The class figures come from ``make grade_analysis`` and
``make grade_analysis_final``, with the flow's extraction; sign-off's worst
(+15.3 ps on ``issue_data[413]`` in the functional mode, +18.2 ps on the reset
bound in the shift mode) is in the table above.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off gives 256.21 mW at 1.1 GHz, against 228.44 mW for release 1.2 at
1.0 GHz: 232.9 mW per GHz against 228.4. Of the 27.8 mW more, 17.3 mW is the
macros (193.9 against 176.6 mW: their Liberty power at the faster clock, and
the power that the specification states for each, which it scales with the
clock). The rest is the netlist's (``make grade_power``,
``scripts/power_breakdown.py`` on the run's ``power/instances.tsv``):

.. table:: Power at the workload, TT, by group: release 1.2 at 1.0 GHz / release 2.0 at 1.1 GHz

   =============  ===============  ===================  ===============  ===============
   group          cells            area um2             total mW         mW per GHz
   =============  ===============  ===================  ===============  ===============
   macros         23 / 23          0.0 / 0.0            84.08 / 92.12    84.08 / 83.74
   clock network  1,420 / 1,607    712.8 / 818.8        15.53 / 18.68    15.53 / 16.98
   registers      13,733 / 13,733  5,074.7 / 5,122.7    19.97 / 22.60    19.97 / 20.55
   scan path      1,211 / 1,096    71.4 / 65.9          0.13 / 0.16      0.13 / 0.14
   hold buffers   3,150 / 3,834    223.4 / 271.1        0.68 / 0.86      0.68 / 0.78
   combinational  40,777 / 44,248  4,071.5 / 4,563.1    15.54 / 20.04    15.54 / 18.22
   netlist total  60,314 / 64,518  10,153.7 / 10,841.6  135.94 / 154.46  135.94 / 140.42
   =============  ===============  ===================  ===============  ===============

The netlist's power per GHz rises by 3.3%: synthesis at 909 ps gave 3,471 more
combinational cells and 26% SLVT against 9%, whose leakage is 3.40 mW against
3.22, and the faster issue branch and the finer leaves added 187 clock cells.
The specification's own macro power (92.5 mW at 1.0 GHz, 101.75 mW at 1.1)
comes on top of the table's macro row, which holds the Liberty figures. The
static drop is 1.46% of the supply (10.2 mV) against 3% allowed, as in
release 1.2.

What failed or went unchecked
-----------------------------

* The first sign-off run of build D failed on two counts that the build did
  not cause. The ECO's planted faults are patches of ``build/eco/source``,
  and the grade had its own copy of the patched RTL, so no fault applied; the
  grade now reads the ECO's copy, which gave the same DEF. The shift mode's
  exception audit walks every port on one thread and ran past sign-off's
  60-minute time-out while the machine built other releases; the
  configurations now set ``patience = 3``.
* One clean ``make -j2 signoff`` of ``8e791f9`` (a fresh clone, empty HOME)
  rebuilt all four releases with the recorded DEFs and views, gave SIGNOFF
  PASS for all four configurations with every recorded figure unchanged, and
  passed every own check on each database (``doc/release.rst``, Clean
  sign-off). Its grade run spent 87 minutes in the shift-mode exception audit.
* Synthesis still times with ideal clocks (review row S5); only placement and
  its repair see the schedule's offsets.
* The issue group's within-group padding (448 cells) is measured only as an
  estimate of each hop's room without its cells (wire load unchanged), and
  none of it was removed. The 120 cells at the chains' heads and tails were sorted by stage
  (no hold padding among them); why the setup repair buffered those wires
  was not traced to the slack it saw.
* The flow reads slack a few ps better than sign-off (5.1 ps at SS setup),
  and the setup margin of 10 ps covered it on this build only by measurement.

The run table (``runs/runs.csv``) has a row for each build and one for the
sign-off run. The builds' slack comes from ``make grade_analysis_final`` (the
flow's extraction, func mode, setup and TNS at SS, hold at FF); builds A to C
were built in the same folder as D, so their overflow, router DRC count, area
and utilization were not kept and stand as ``-``. Build D's overflow is the
258 gcell edges that its global route left one track over after repair
(``8_global_route.congestion_after_repair.rpt``); area and utilization are
sign-off's.
