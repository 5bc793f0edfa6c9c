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

Build
-----

The stage reads release 2.0's routed database and opens the router's
incremental session. For each of the 94 clusters it places the 21 cells,
widest first, on the free sites nearest the cluster's point, where free means
no cell but filler, inside a row, west of the east issue band and at least
0.108 um clear of an M5 supply strap over that row. The fillers under the new
cells are taken out; nothing else of release 2.0 is touched. Every input of a
spare, the flops' clock pins included, goes onto its cluster's tie net, the
router's pin access runs on the whole design, the tie nets are routed, and
the gaps are filled again.

An attempt of the stage ran before the plan was committed and reviewed, and
stopped at its first cluster with no place found, because the script kept one
row segment for each row height. It placed nothing and no figure of it is
used. The first run after the review built release 2.1 as committed, and a
second build from release 2.0's rebuilt database gave the same DEF.

The stage's log (``build/spares/logs/spare_cells.log``) of the build of
``f9e81c5``, which sign-off judged:

.. code-block:: text

   spare cells: 404 M5 strap stretches kept clear, band from x 181.68 um
   spare cells: 1974 cells in 94 clusters, 4042 inputs tied, 2266 fillers removed

The router's pin access found an access point for every pin of every cell,
the detailed route ended with no violation, and 2,212 fillers went back into
the gaps (the router's lines stand in ``tools/logs/layout.txt``).

The final DEF has sha256 ``3a350f41...``, from both builds. Release 2.0's own
build is unchanged and rebuilt to its DEF (``6814434d...``) in the same
session.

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
       where full)
     - median 1.5 um, at most 12.6 um (the flops of ``c80``, whose first
       window has 137 free sites of the 165 needed, as row SP7 foretold);
       one cluster spreads over 10 um
     - ``build/spares/reports/spare_cells.tsv``
   * - reach, a site outside the band to the farthest cell of its nearest
       cluster
     - 22.9 um to the nearest point; bound 35 um with the spread
     - 25.5 um
     - ``make spare_check``
   * - spares under an M5 strap or in the band
     - none
     - none
     - ``make spare_check``
   * - standard-cell area
     - at most 11,067.8 um2 (release 2.0's 10,841.6 plus 226.1)
     - 11,067.8 um2
     - own cell check
   * - fillers
     - taken out under the spares, the gaps filled again
     - 2,266 taken out, 2,212 put back
     - stage log
   * - signal wire
     - the tie nets
     - 961,527 um against release 2.0's 960,306 um in the router's count
     - stage log

Own checks
----------

``make spares_checks`` on the build of ``f9e81c5``:

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0
     - release 2.1
   * - insertion delay at SS, ``core_clk``, ``txf_clk``
     - 327.5 ps, 117.6 ps
     - 327.5 ps, 117.7 ps (188 spare flops with their clock tied left out)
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
     - pass

The clock tree check, the timing views and the scan chain view leave out a
spare flop only while its clock or scan enable is on its cluster's tie net;
a flop that a change uses is counted again. These scripts were changed for
that, and release 2.0's views rebuilt byte for byte with them.

Sign-off
--------

``signoff run signoff/rx_deaggregator_spares.toml -j 10 --record`` on the
build of ``f9e81c5`` (final DEF ``3a350f41...``) passed 30 checks, with
antenna and levels not applicable and record not compared in the run that
wrote it, and failed two of the eleven goals (the run that wrote the record):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 294 s
           note: clock_tree: frozen.except allows 188 changes
           note: netlist: frozen.except allows 1880 changes
   FAIL  goals        9 of 11 items passed, 0 s
           fail nets_rerouted: 250 (at most 94)
           fail power_mw: 256.22 (at most 256.21)
   SIGNOFF FAIL rx_deaggregator_spares (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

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
     - 250: the 94 tie nets and 156 nets of release 2.0 (missed)
   * - standard-cell area
     - at most 11,067.8 um2
     - 11,067.75 um2
   * - power on the workload
     - at most 256.2135 mW
     - 256.2180 mW (missed by 0.0045 mW)
   * - setup, hold worst slack
     - at least +13.3 ps, +6.0 ps
     - +15.3 ps, +9.1 ps

Every one of the 24 setup and hold items lies within 2 ps of release 2.0's
(``make spare_slack``): the largest change is -0.2 ps (shift-mode setup at
SS and TT), and hold at FF in the functional mode rose from +8.0 to +9.1 ps.

Power against release 2.0's, from the same power check on both databases
(``signoff run signoff/rx_deaggregator_1100mhz.toml --only power`` on release
2.0's rebuilt database, in mW):

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0
     - release 2.1
     - change
   * - total
     - 256.21078
     - 256.21795
     - +0.00717
   * - leakage
     - 3.39511
     - 3.39738
     - +0.00227
   * - switching
     - 27.71427
     - 27.71899
     - +0.00472
   * - internal
     - 123.35140
     - 123.35159
     - +0.00018
   * - clock network
     - 18.68194
     - 18.68335
     - +0.00140

The leakage came out as planned (0.0025 mW by the Liberty's default state,
0.0023 mW with the inputs tied low). The plan left out the switching power of
the capacitance that the tie wires add to their switching neighbours, clock
nets among them, and of the nets that the router moved, so the power goal,
which the change defines as release 2.0's power plus the planned leakage, is
missed by 0.0045 mW (0.002%).

The 156 moved nets of release 2.0 were compared wire by wire between the two
DEFs. Their changes are local, a via or a short M2, M3 or M4 segment moved a
few sites (``_000321_``'s M4 segment now ends 1.44 um further east), and 86
of them reach a cell within two sites of a spare in its row. Three trials of the stage,
none committed, looked for a way to hold them:

- Holding every net of release 2.0 with the database's don't-touch flag left
  the same 156 nets moved; the router still moves wires to make way.
- Keeping a site of filler between each spare and release 2.0's cells took
  the count to 140.
- Holding the wires as fixed left 6 spare pins with no access point
  (``spare_c61_ao21/B`` among them), and the route stopped.

So the spares under release 2.0's M2 wires need those wires moved, and the
goal of 94 nets, which the review asked for (row SP5), cannot be met with the
clusters where they are. The power goal, as the change defines it, leaves
0.0004 mW after the measured leakage for all the wire that the spares add
beside switching nets. The flow's parasitics of the two builds
(``build/grade/final`` and ``build/spares/final``, ``rx_deaggregator.spef``)
show where the new capacitance lies: 4,882 nets of release 2.0 that the
router did not move gained 62.3 fF in all beside the new wires, the 156 moved
nets 10.0 fF, and the tie nets themselves hold 218.9 fF that never switches.
So even with no net moved, the tie wires would add most of the switching
power, and the clusters as planned cannot meet the goal; shorter tie wires,
such as a tie cell beside each spare, would need a new plan. The goal was kept
as set, and missed.

Both misses stand in ``signoff/pending``. A second full run on the same build
and commit ``cdd6be4``, ``signoff run signoff/rx_deaggregator_spares.toml -j
10``, read them as open and compared every figure with the record:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 304 s
   OPEN  goals        9 of 11 items passed, 0 s
           fail nets_rerouted: 250 (at most 94) [open: ...]
           fail power_mw: 256.22 (at most 256.21) [open: ...]
   SIGNOFF OPEN rx_deaggregator_spares (not signed off): 31 passed; open: goals; not applicable: antenna, levels
