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

The analysis and the plan were broken by one fresh reviewer before the first
flow run, with timing sessions of its own on release 1.2's database. Its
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
