Spare cells (release 2.1)
=========================

Release 2.1 is release 2.0 with spare cells in its free sites, so that a
functional fix after the base layers are fixed can be made by rewiring alone.
The plan is the specification's Spare cells part, with its figures in
``runs/spare_plan.rst`` (``make spare_plan`` on release 2.0's routed DEF,
sha256 ``6814434d...``), and was reviewed against release 2.0's database
before the first spare run (``doc/design_review.rst``, rows SP1 to SP10).
The stage is ``flow/spare_cells.tcl`` with ``flow/spare_settings.tcl``, run
by ``make spares_final`` (``flow/spares.mk``).

Release 2.1 as it stands is the second build of the stage (stage of
``bb5ae08``), which keeps release 2.0's wiring. The first build (``f9e81c5``)
moved 156 nets of release 2.0 and stands under `First build`_ for its
history.

Build
-----

The stage reads release 2.0's routed database and opens the router's
incremental session. For each of the 94 clusters it places the 21 cells,
widest first, on the free sites nearest the cluster's point. A site is free
where it holds no cell but filler, lies inside a row, west of the east issue
band and at least 0.108 um clear of an M5 supply strap over that row, and
where release 2.0's wiring lets the router reach the cell without moving a
wire:

- the spare's own M2 shapes (the flop's ``D``, ``SI`` and ``SE`` pins) lie
  at least 0.031 um, the M2 end-to-end spacing, from release 2.0's M2 on the
  same track (``spare_m2_spacing``), and
- each pin that is tied has a V1 place with clear M2 on at least two M2
  tracks (``spare_access_tracks``).

The stage reads release 2.0's M2 use track by track (806,173 shapes on 6,957
tracks, wires and via pads) for this. The fillers under the new cells are
taken out; every input of a spare, the flops' clock pins included, goes onto
its cluster's tie net; the router's pin access runs on the whole design and
the tie nets are routed. The stage then compares every net of release 2.0
shape by shape with its wiring before the round. A round that moved any is
taken back (the router's trial hooks, ``tools/hooks/``), the stretch within
0.5 um of the moved shapes keeps no spare (``spare_moved_margin``), and the
clusters are placed again, for at most six rounds; without a hook that can
take a round back the stage stops with an error. The gaps are filled again
at the end.

The stage's log (``build/spares/logs/spare_cells.log``) in the clean ``make
-j2 signoff`` of ``f0015f0`` (Sign-off, below):

.. code-block:: text

   spare cells: 404 M5 strap stretches kept clear, band from x 181.68 um
   spare cells: 806173 M2 shapes of release 2.0 on 6957 M2 tracks
   spare cells: 68295 routed nets of release 2.0 held
   spare cells: 1974 cells in 94 clusters, 4042 inputs tied, 2156 fillers removed
   spare cells: round 1, 1 nets of release 2.0 moved: _004667_
   spare cells: 1974 cells in 94 clusters, 4042 inputs tied, 2156 fillers removed
   spare cells: round 2, 0 nets of release 2.0 moved

In each round the router's pin access found an access point for every pin
(``stdCellPinNoAp = 0``) and the detailed route ended with no violation;
2,398 fillers went back into the gaps (``tools/logs/layout.txt``). The final
DEF has sha256 ``1fb6cc50...`` in that clean run, in the project's workspace
build of ``23a76a0`` and in two trial builds of the stage before it was
committed; release 2.0's DEF rebuilt to ``6814434d...`` each time.

Plan against build
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
     - from
   * - clusters, complete
     - 94
     - 94
     - ``make spare_check``
   * - cells (spares and ties)
     - 1,974 (1,786 and 188)
     - 1,974: 188 ``SDFHx1``, 376 ``INVx1``, 188 each of ``NAND2x1`` and
       ``NOR2x1``, 94 of each other master
     - ``make spare_check``
   * - cells by region
     - 15 clusters by the units, 39 on the grid, 40 for reach
     - 21 cells each by the register port, the grant allocator and the frame
       input, 105 by the ordering engine, 147 by the release engine, 819 on
       the grid, 840 for reach
     - ``make spare_check``
   * - inputs tied
     - every input of a spare (43 a cluster)
     - 4,042 on the 94 tie nets, none elsewhere
     - stage log; ``make spare_check``
   * - outputs
     - open
     - open, the ``TIEHIx1`` outputs too
     - ``make spare_check``
   * - distance of a cell from its cluster's point
     - within the stage's window (12 um across, 5 um up or down, widened
       where full); a flop may lie further out, since its ``SE`` pin needs
       about 1 um of clear M2
     - median 1.5 um, mean 1.8 um; every cell but the flops within 7.1 um;
       12 flops in 8 clusters over 10 um, the farthest 27.3 um (both flops
       of ``c63``, 26.5 and 27.3 um)
     - ``build/spares/reports/spare_cells.tsv``
   * - reach, a site outside the band to the farthest cell of its nearest
       cluster
     - 22.9 um to the nearest point; bound 35 um with the spread
     - 30.0 um
     - ``make spare_check``
   * - spares under an M5 strap or in the band
     - none
     - none
     - ``make spare_check``
   * - wires of release 2.0 moved
     - none
     - none: round 1 moved one net (``_004667_``) and was taken back; 94 nets
       rerouted, the tie nets
     - stage log; sign-off ``goals``
   * - standard-cell area
     - at most 11,067.8 um2 (release 2.0's 10,841.6 plus 226.1)
     - 11,067.8 um2
     - own cell check
   * - fillers
     - taken out under the spares, the gaps filled again
     - 2,156 taken out, 2,398 put back
     - stage log
   * - signal wire
     - the tie nets
     - 961,670 um against release 2.0's 960,306 um in the router's count
     - stage log

Own checks
----------

``make spares_checks`` in the clean ``make -j2 signoff`` of ``f0015f0``
(``runs/clean_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0
     - release 2.1
   * - insertion delay at SS, ``core_clk``, ``txf_clk``
     - 327.5 ps, 117.6 ps
     - 327.5 ps, 117.6 ps (188 spare flops with their clock tied left out)
   * - skew at SS, sinks without offset
     - 33.2 ps, 0.9 ps
     - 33.2 ps, 0.9 ps
   * - skew schedule, macros, issue registers, reset synchronizer
     - -51.7, -120.3, -112.9 ps
     - -51.7, -120.3, -112.9 ps
   * - hold buffers
     - 2.80% (4,386 cells)
     - 2.74% (4,386 cells, of the larger area)
   * - SLVT share
     - 25.91% of 64,518
     - 25.14% of 66,492 (the spares are LVT)
   * - scan flush
     - 16 of 16 chains
     - 16 of 16 chains, spare flops outside them
   * - floorplan (the ECO's check on the final DEF)
     - pass
     - pass
   * - spare check
     - -
     - pass, reach 30.0 um against 35 um
   * - slack against release 2.0 (``make spare_slack``)
     - -
     - pass: all 24 setup and hold items within 2 ps

The clock tree check, the timing views and the scan chain view leave out a
spare flop only while its clock or scan enable is on its cluster's tie net;
a flop that a change uses is counted again.

Sign-off
--------

The clean ``make -j2 signoff`` of ``f0015f0`` (fresh clone, empty HOME,
04:23 to 07:40 UTC, exit 0) rebuilt release 2.1 to the DEF above and ran
``signoff run signoff/rx_deaggregator_spares.toml -j 4``. It passed 30
checks, with lock, antenna and levels not applicable and ``record`` passing
41 of 41 items against the rows of the first build, and left ``goals`` open
on power alone, which ``signoff/pending`` lists:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 208 s
           note: clock_tree: frozen.except allows 188 changes
           note: logic: frozen.except allows 188 changes
           note: netlist: frozen.except allows 1880 changes
   OPEN  goals        10 of 11 items passed, 0 s
           fail power_mw: 256.22 (at most 256.21) [open: ...]
   SIGNOFF OPEN rx_deaggregator_spares (not signed off): 30 passed; open: goals; not applicable: lock, antenna, levels

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - release 2.1
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - cells added
     - at most 1,974
     - 1,880 (the netlist leaves out the 94 ``TIEHIx1``, whose outputs are
       open)
   * - nets rerouted
     - at most 94
     - 94, the tie nets
   * - standard-cell area
     - at most 11,067.8 um2
     - 11,067.75 um2
   * - power on the workload
     - at most 256.2135 mW
     - 256.2184 mW (missed by 0.0049 mW)
   * - setup, hold worst slack
     - at least +13.3 ps, +6.0 ps
     - +15.3 ps, +8.3 ps

Every one of the 24 setup and hold items lies within 2 ps of release 2.0's
(``make spare_slack`` in the same run): the largest change is -0.1 ps
(shift-mode setup at each corner), and functional hold at FF rose from +8.0
to +8.3 ps. On the same runs, ``scripts/slack_histogram.py`` counts 0
functional setup endpoints at SS within 10 ps in both releases, and 17 hold
endpoints at FF within 10 ps against release 2.0's 23.

Release 2.1's rows of ``runs/signoff.csv`` come from ``signoff run
signoff/rx_deaggregator_spares.toml -j 6 --record`` on the workspace build
of ``23a76a0`` (same DEF, 07:21 to 08:31 UTC), which gave SIGNOFF OPEN with
30 checks passing (lock among them; record not applicable in the run that
writes it), ``goals`` open on power alone and the same figures as the clean
run. Against the first
build's rows, which the clean run's ``record`` accepted within its 2%, only
wire length (961,527 to 961,671 um) and hold slack (9.1 to 8.3 ps) changed.

Power
-----

Power against release 2.0's, from the per-instance power of the two sign-off
runs of the clean ``make signoff`` (``power/instances.tsv`` summed by part;
the totals are each run's ``power_mw``), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0
     - release 2.1
     - change
   * - total
     - 256.21078
     - 256.21841
     - +0.00762
   * - leakage
     - 3.39511
     - 3.39738
     - +0.00227
   * - switching
     - 27.71427
     - 27.71944
     - +0.00517
   * - internal
     - 123.35140
     - 123.35159
     - +0.00019

The leakage came out as planned (0.0025 mW by the Liberty's default state,
0.0023 mW with the inputs tied low), and the spares themselves switch
nothing. The rise of switching power lies on release 2.0's own cells: 5,237
of them drive a net whose switching power rose, half of the rise falls on
114 of them, and the largest single rise is 0.00017 mW (an ``AND4x2``);
clock buffers and gates take about 0.0010 mW of it.

The flow's parasitics of the two builds (``make spare_wire_cap``,
``scripts/spef_compare.py`` on ``build/grade/final`` and
``build/spares/final``, ``rx_deaggregator.spef``, run on the clean run's
build) show where the new capacitance lies:

.. code-block:: text

   new nets named spare_*: 94, 244.4 fF
   other new nets: 0, 0.0 fF
   nets gone: 0
   nets in both that gained over 0.001 fF: 5327, 66.16 fF
   nets in both that lost over 0.001 fF: 139, -0.41 fF
   net change of the nets in both: 66.97 fF

With no net of release 2.0 moved, its nets still gain 67 fF of coupling to
the tie wires, which do not switch but hold their neighbours' capacitance;
the first build's nets gained 72.3 fF, 10.0 fF of it on the moved nets, and
its tie wires held 218.9 fF against 244.4 fF now, since the cells now spread
further from their points. The power goal, as the change defines it, leaves
0.0004 mW after the measured leakage for all wire that the spares add beside
switching nets, a few fF at the measured 0.0052 mW for 67 fF. So the
clusters as planned, with each cluster's 43 inputs on one tie net, cannot
meet it; shorter tie wires, such as a tie cell beside each spare, would need
a new plan with more cells and more leakage. The goal was kept as set, and
is missed by 0.0049 mW (0.002%).

Trials of the second stage
--------------------------

Before the rounds were committed, trial copies of the stage (not committed)
measured what each rule gave, on the same database, counting the nets of
release 2.0 that the router moved:

- the M2 access rule alone, without rounds: 2 nets moved;
- a stricter access rule, clear M2 on every track of a tied pin: 4 moved;
- the database's don't-touch flag on release 2.0's nets: no effect, as in
  the first build;
- routing release 2.0's nets first in the detailed route: 1 moved;
- the rounds as committed: 1 moved in round 1, taken back, and 0 in round 2,
  with the same DEF in two trial builds; without a hook that takes a round
  back, the stage stops after round 1 with the error that no hook can;
- tie nets routed with a non-default rule of three and five times the M2
  spacing, to keep them off their neighbours: the router moved 975 and
  1,618 nets of release 2.0 and then found no place for
  ``spare_c01_sdfh_0``, so the rule was dropped.

Trial: quiet points and compact clusters
----------------------------------------

Since the switching power comes from the tie wires' neighbours, a trial
moved the clusters to quieter wiring and packed them into fewer rows
(``make spare_quiet_trial``, settings ``flow/spare_quiet_trial.tcl``, run on
the workspace build of ``50a2893``; release 2.1 keeps these settings off and
still rebuilds to ``1fb6cc50...``). In the build of release 2.1 a cluster
spans a median of 10 rows and 2.6 um across, so its tie net runs up and down
M3 beside long signal routes. In the trial each cluster's point moves by up
to 6 um (Manhattan) to the 6 by 1.62 um box with the least M2 and M3 wiring
of release 2.0, with clock nets counted 20 times (twice a cycle against the
usual vectorless 0.1 a cycle), among boxes that hold 1.5 times the cluster's
sites in fillers; and a row up or down costs four times its height.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - trial
   * - points moved (mean, largest)
     - 0
     - 4.2 um, 6.0 um (8 of 94 stay)
   * - weighted wiring over the 94 boxes
     - 16,101 um
     - 10,323 um
   * - rows a cluster spans (median, largest)
     - 10, 18
     - 5.5, 13
   * - tie nets (flow's parasitics)
     - 244.4 fF
     - 213.4 fF
   * - gained by nets of release 2.0
     - 66.16 fF on 5,327 nets
     - 52.48 fF on 4,131 nets
   * - nets of release 2.0 moved
     - 0 (round 2)
     - 1 in each of the 6 rounds (``_018233_``), kept
   * - reach (spare check, at most 35 um)
     - 30.0 um, pass
     - 35.9 um, fail
   * - power (sign-off ``power`` alone, at most 256.2135 mW)
     - 256.2184 mW
     - 256.2169 mW
   * - rise over release 2.0: leakage, switching, internal
     - +0.00227, +0.00517, +0.00019 mW
     - +0.00227, +0.00369, +0.00016 mW

From the trial's log (spare check, then the sign-off command's power check
alone):

.. code-block:: text

   check_spares: reach outside the band 35.9 um (bound 35.0 um)
   check_spares: FAIL the site at (149.6, 91.1) um lies 35.9 um from the farthest cell of its nearest full cluster, over 35.0 um
   PASS  power        4 of 4 items passed, 432 s
   figures: power_mw=256.22
   SIGNOFF PARTIAL rx_deaggregator_spares (not signed off): 1 passed; not run: ...

The report's ``power_mw`` is 256.2169; the parts come from its
``power/instances.tsv`` against release 2.0's of the clean run.

The trial cut the switching rise by 29% and still missed the power goal by
0.0034 mW. Its rounds did not converge: the net that moved lies on the M2
track of ``spare_c63_lo``'s wire at about (102.3, 243.8) um, away from any
spare's place, so keeping the row stretch free of spares does not help.
Moving the points 6 um broke the reach bound at (149.6, 91.1) um, so the
points cannot move much further without more clusters. The trial is not
release 2.1, and its figures bound what placement alone can give: even with
no leakage at all, its dynamic rise (+0.0039 mW) is more than the 0.0027 mW
that the goal allows above release 2.0 in all.

First build
-----------

The first build of the stage (``f9e81c5``, final DEF ``3a350f41...``) placed
the clusters by the strap and band rules alone, with fillers as the only
free sites. Its log:

.. code-block:: text

   spare cells: 404 M5 strap stretches kept clear, band from x 181.68 um
   spare cells: 1974 cells in 94 clusters, 4042 inputs tied, 2266 fillers removed

Its cells lay a median 1.5 um and at most 12.6 um from their points (the
flops of ``c80``), with a reach of 25.5 um; 2,212 fillers went back.
``signoff run signoff/rx_deaggregator_spares.toml -j 10 --record`` on it
passed 30 checks and failed two of the eleven goals (the run that wrote the
rows of ``runs/signoff.csv`` that the second build's record run replaced):

.. code-block:: text

   FAIL  goals        9 of 11 items passed, 0 s
           fail nets_rerouted: 250 (at most 94)
           fail power_mw: 256.22 (at most 256.21)

Power was 256.2180 mW (leakage +0.00227, switching +0.00472, internal
+0.00018 mW against release 2.0), setup and hold +15.3 and +9.1 ps, and the
router had moved 156 nets of release 2.0 for the tie wires.

The 156 moved nets of release 2.0 were compared wire by wire between the two
DEFs. Their changes are local, a via or a short M2, M3 or M4 segment moved a
few sites (``_000321_``'s M4 segment now ends 1.44 um further east), and 86
of them reach a cell within two sites of a spare in its row. Three trials of that stage,
none committed, looked for a way to hold them:

- Holding every net of release 2.0 with the database's don't-touch flag left
  the same 156 nets moved; the router still moves wires to make way.
- Keeping a site of filler between each spare and release 2.0's cells took
  the count to 140.
- Holding the wires as fixed left 6 spare pins with no access point
  (``spare_c61_ao21/B`` among them), and the route stopped.

From those trials the first build's record concluded that the spares under
release 2.0's M2 wires needed those wires moved. The second build (Build,
above) showed otherwise: with sites chosen clear of release 2.0's M2 and the
rounds, no wire of release 2.0 moves. On the first build, the flow's
parasitics (summed by a diagnostic script of that time, not committed; ``make
spare_wire_cap`` now gives such figures) showed 4,882 nets of release 2.0
that the router did not move gaining 62.3 fF beside the new wires, the 156
moved nets 10.0 fF, and the tie nets holding 218.9 fF, so the power goal
would have been missed with no net moved, as the second build confirms.

Both misses stood in ``signoff/pending``. A second full run on the same build
and commit ``cdd6be4``, ``signoff run signoff/rx_deaggregator_spares.toml -j
10``, read them as open and compared every figure with the record:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 304 s
   OPEN  goals        9 of 11 items passed, 0 s
           fail nets_rerouted: 250 (at most 94) [open: ...]
           fail power_mw: 256.22 (at most 256.21) [open: ...]
   SIGNOFF OPEN rx_deaggregator_spares (not signed off): 31 passed; open: goals; not applicable: antenna, levels
