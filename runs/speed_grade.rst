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
sorts every failing endpoint by the class of its worst path, the first
matching rule winning: issue outputs and ``credit_ready``; credit and frame
inputs; the boundary tracker's carry of the next start (``next_start``,
``tlps_left``, ``tlp_index`` and the held descriptor); the source advance
through the descriptor read (paths that start at a descriptor register file);
other macro paths; crossing and asynchronous-input bounds; other register
paths.

Only the slow corner fails setup, and only the shift mode's reset bound fails
outside the functional mode. No endpoint fails hold at any corner.

.. table:: Release 1.2 with the grade's constraints, failing endpoints by class

   =============================================  =====  =========  ==========================
   class (mode, check, corner)                    fail   worst ps   needs
   =============================================  =====  =========  ==========================
   issue outputs and ``credit_ready`` (setup SS)    467      -14.7  skew schedule, sizing
   register paths into the issue registers from     652      -72.5  skew schedule, synthesis
   the core reset synchronizer (setup SS)
   other register paths (setup SS)                 1196      -78.6  synthesis, sizing, Vt
   other reset paths (setup SS)                       7      -14.4  synthesis, sizing
   reset bound in the shift mode (setup SS)          15      -25.9  placement, buffering
   frame inputs (setup SS)                            0       +5.0  (none; kept in view)
   credit inputs (setup SS)                           0      +62.2  none
   carry of the next start (setup SS)                 0      +56.6  none
   source advance through the descriptor read         0     > +100  none
   other macro paths (setup SS)                       0      +80.4  none
   crossing bounds, functional mode                   0      > +50  none
   every class, hold at SS, TT and FF                 0       +5.6  (frame inputs at FF)
   =============================================  =====  =========  ==========================

At TT and FF nothing fails setup in either mode. In all, 2,322 endpoints fail
at SS in the functional mode and 3,838 have less than 50 ps; release 1.2 met
1,000 ps with 14.2 ps to spare, and 909 ps takes 91 ps from every register
path, so the class of "other register paths" is most of the design rather
than a few long cones. By unit, its worst are the grant allocator (-78.6 ps,
a path that the functional ECO of release 1.1 patched in), the issue
realigner's staging (-72.5 ps), the release engine's cursors (-71.0 ps), the
ordering engine (-67.4 ps) and the register port's counter (-60.3 ps).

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
inverters that hold repair put in for the fast corner, and meets setup with
5.0 ps. A new build repairs both corners together and starts with the same
window, so this class is watched at every step rather than fixed ahead.

The two fixed latencies of the specification are counted in cycles (the next
start carried into the following beat in one cycle, a source advancing to its
next frame within three), so 909 ps changes only the slack of their paths:
the carry loop keeps 56.6 ps and the descriptor read more than 100 ps at SS.

Plan
~~~~

The grade is a new implementation from synthesis, with release 1.1's patched
RTL unchanged, by the stage scripts of release 1.0 with the grade's own
settings file (``flow/grade_1100.tcl``), constraints
(``constraints/release_2.0``) and skew schedule
(``flow/grade_1100_skew_schedule.csv``):

#. Synthesis at 909 ps, so that the register paths get their structure and
   threshold mix from the real period.
#. The floorplan, pins and pin order of release 1.0 to 1.2 (the same script),
   with the macros where they are, since no macro path is under 80 ps.
#. A faster issue branch (leaves of 16 registers, four taps), stronger issue
   port buffers, and the reset synchronizer's second stage on the issue
   branch. The schedule's issue offset is planned from the built tree.
#. Scan with release 1.2's interface built in (a lockup latch at each chain's
   tail on its last flop's leaf), and chains rebuilt from whole clock leaves
   after the tree, counting the shift-mode delay cells against release 1.2's
   1,082.
#. The repair margins of release 1.0, judged at placement and global route
   against sign-off's ``--only slack`` before detailed routing.

An RTL change is kept in reserve for a class that this plan and one build
show cannot close otherwise.
