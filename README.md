# rx_deaggregator

The receive de-aggregator of one port of a PCIe-over-Ethernet switch adapter.
It takes 1,024-bit frames from an 800GbE MAC, puts the frames of each of 8
sources back into sequence order through a four-frame window, acknowledges
them cumulatively to the transmit framer, and issues their PCIe TLPs onto the
1,024-bit crossbar issue bus in PCIe order. The block is built flat in ASAP7
with 23 SRAM macros, at 1.0 GHz (releases 1.0 to 1.2) and as a 1.1 GHz grade
(releases 2.0 to 2.2) in the same outline and with the same pins.

<img src="doc/images/routed.png" alt="Routed layout of release 1.0" width="300">

The routed build of `67ee83f`'s flow (release 1.0, `make pictures`) has three
rows of SRAM slice pairs facing their pin channels, the register files in the
north band, the issue bus on the east edge and the frame input on the west.

## Releases

| release | content | build | sign-off configuration | views |
|---|---|---|---|---|
| 1.0 | the block at 1.0 GHz | commit `49fdbb6`, the routed build of `67ee83f`'s flow | `signoff/rx_deaggregator.toml` | `views/` |
| 1.1 | the `GRANT_CAPS` register, as a functional ECO on 1.0's routed database | ECO build of `ccecfe9` | `signoff/rx_deaggregator_eco.toml` | `views/1.1` |
| 1.2 | 1.1 with less power and area, scan chains on the falling edge of `scan_clk` | recovery build of `301bf71` | `signoff/rx_deaggregator_recovery.toml` | `views/1.2` |
| 2.0 | the 1.1 GHz grade (`core_clk` 909 ps) with 1.1's function and 1.2's outline, pins and scan interface, built anew from synthesis | grade build of `83086eb` (`flow/grade.mk`) | `signoff/rx_deaggregator_1100mhz.toml` | `views/2.0` |
| 2.1 | 2.0 with 94 clusters of spare cells in its free sites, for metal-only changes | spare build of `f0015f0` (`flow/spares.mk`) | `signoff/rx_deaggregator_spares.toml` | `views/2.1` |
| 2.2 | 2.1 with the `frames_dropped` bit of `STATUS`, made from 14 spare cells by metal and via changes alone | metal ECO build of `387fa67`'s stage (`flow/metal_eco.mk`) | `signoff/rx_deaggregator_metal_eco.toml` | `views/2.2` |

Releases 1.0, 1.1, 1.2 and 2.0 are signed off. Each gives SIGNOFF PASS, and
each passes the project's own checks.

Releases 2.1 and 2.2 are built and judged, but not signed off. Each misses
one goal, which stands in `signoff/pending` with its cause. Release 2.1's
power is 0.0049 mW over its goal, because the tie wires of the spares add
switching power to their neighbours. Release 2.2's `cells_added` reads 1
against 0, although the change added no instance: the figure counts one of
the reused spare cells as added. Every other check and goal of both passes.

One clean `make -j2 signoff` of `657d00a` (fresh clone, empty HOME, 15:27
to 20:18 UTC) rebuilt all six releases with their recorded DEFs (1.0
`2d60fe17...`, 1.1 `93ab230c...`, 1.2 `7ce4c8e9...`, 2.0 `6814434d...`, 2.1
`1fb6cc50...`, 2.2 `be9aab28...`), and all 48 committed views came out byte
for byte. It gave SIGNOFF PASS for 1.0, 1.1, 1.2 and 2.0 and SIGNOFF OPEN
for 2.1, and every own check of all six passed. For 2.2 it gave SIGNOFF
FAIL, with the figures of the workspace runs, on two items that later
commits settle: the `cells_added` goal, listed in `signoff/pending` from
`07eb474`, and `record`, whose rows were committed at `07eb474`. make
therefore exited with an error (`doc/release.rst`, Clean sign-off;
`runs/clean_signoff.txt`). No clean run of all six has been made at a
commit that holds both.

The adapter top can take release 1.2 at 1.0 GHz, or release 2.0, 2.1 or 2.2
at 1.1 GHz in the same slot (`doc/integration.rst`).

<img src="doc/images/2.2/metal_eco.png" alt="Used spares and new wires of release 2.2" width="300">

Release 2.2's change over the block (`make metal_eco_picture`, build of
`387fa67`'s stage, DEF `be9aab28...`): the 14 used spares of cluster `c84`,
the 54.5 um of new wire and the 385.9 um of the 14 rerouted nets of release
2.1; no other net moved.

## Targets and results

The releases that the adapter top can take now. Release 1.2's figures come
from the recovery build of `301bf71` (final DEF sha256 `7ce4c8e9...`), its
sign-off run `signoff run signoff/rx_deaggregator_recovery.toml -j 10
--record` and `make recovery_checks`. Release 2.2's come from the workspace
build of `387fa67`'s stage (final DEF sha256 `be9aab28...`), its sign-off run
`signoff run signoff/rx_deaggregator_metal_eco.toml -j 4 --record` at
`657d00a` (again at `07eb474` with the miss listed, the same figures), `make metal_eco_checks` and `make metal_eco_timing`, with its
2.1 comparisons against release 2.1's recorded run (`runs/slack_2.1.csv`;
record `runs/metal_eco.rst`). Releases 1.0, 1.1, 2.0 and 2.1 stand in
`doc/release.rst`.

| target | limit | 1.2 (1.0 GHz) | 2.2 (1.1 GHz) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 32 checks pass | SIGNOFF OPEN, not signed off: 31 checks pass, `goals` open on `cells_added` alone (`signoff/pending`; the first run, before the row, gave SIGNOFF FAIL with 30) | sign-off; 2.2 second run at `07eb474` |
| power at the workload (macros 176.6 mW in 1.2, 193.9 mW at 1.1 GHz) | 1.2: at most 229.03 mW; 2.2: at most 2.1's 256.2184 plus twice the planned 0.00224, 256.2229 mW | 228.44 mW | 256.2204 mW (+0.0020 mW) | sign-off `power`, `goals` |
| standard-cell area | 1.2: at most 10,154 um2; 2.2: at most 2.1's 11,067.75 um2 | 10,153.7 um2 | 11,067.75 um2 | sign-off `placement`, `goals` |
| size of the change | 1.2: at most 100 added, 0 moved; 2.2: 0 added, moved, removed or resized, at most the plan's 28 nets rerouted | 22 added, 225 removed, 8,249 resized, 0 moved | 28 nets rerouted, 0 moved, removed or resized; `cells_added` 1 with no instance added (missed, `signoff/pending`) | sign-off `frozen`, `goals` |
| frozen against the start | unchanged but the listed cells | pass against 1.1 (logic, placement, clock tree, ports, pins) | pass against 2.1's DEF (ports, pins, pin order, outline, base layers, clock tree with the new sink excepted, V7 and above) | sign-off `frozen` |
| function | as specified | 1.1's | `STATUS` bit 1, `frames_dropped`; equivalence with the resynthesized patched RTL, six planted faults each caught | sign-off `equiv`, `rtl`, `faults` |
| setup WNS, func, SS / TT / FF | 0; 2.2: not under 2.1's less 2 ps in each mode and corner | +14.2 / +82.1 / +114.5 ps at 1,000 ps | +15.3 / +73.6 / +103.5 ps at 909 ps | sign-off `slack`, `make metal_eco_slack` |
| hold WNS, func, SS / TT / FF | as for setup | +19.9 / +14.9 / +3.0 ps | +17.5 / +13.6 / +7.7 ps | sign-off `slack`, `make metal_eco_slack` |
| setup / hold WNS, shift, SS | as for setup | +93.6 / +29.7 ps (hold +10.5 ps at FF) | +18.1 / +28.3 ps (hold +11.6 ps at FF) | sign-off `slack` |
| endpoints within 10 ps, SS setup / FF hold | reported | 0 / 195 | 0 / 28 (2.1: 0 / 17) | `scripts/slack_histogram.py` on the sign-off runs |
| paths through the new logic, func SS setup / FF hold | reported | - | +268.9 ps (into `reg_read_data[1]`) / +19.1 ps (the new flop's scan input), flow's extraction | `make metal_eco_timing` |
| lane rate, workload | at least 95 | 96.75 | 96.75 | sign-off `bench` |
| four starts after an open; busy source beside seven idle ones | at least 87; at least 0.35 | 87.70; 0.48 | 87.70; 0.48 | sign-off `bench` |
| bench, gate-level runs | all pass | 12 of 12 (19 cases), pass | 12 of 12 runs with the new ones for the bit, pass; 24 gate-level runs, pass | sign-off `bench`, `gatesim` |
| coverage, mutants all / control, planted faults | 90%, 85% / 70%, each caught | 100% lines, 99.43% branches, 96.7% / 90%, 5 of 5 | 100% lines, 99.43% branches, 96.7% / 90%, 6 of 6 (the bit's faults) | sign-off `coverage`, `mutants`, `faults` |
| insertion delay at SS, `core_clk`, `txf_clk` | 350 ps | 333.4 ps, 176.2 ps | 327.5 ps over 13,707 sinks, 117.6 ps | own clock tree check |
| skew at SS, sinks without offset | 80 ps | 33.3 ps, 10.9 ps | 33.2 ps, 0.9 ps | own clock tree check |
| skew schedule at SS, macros, issue registers, reset synchronizer | each group within 15 ps of plan | -55.1, -121.0 ps (plan -50, -120) | -51.6, -120.3, -112.9 ps (plan -50, -115, -105) | own clock tree check |
| hold buffers; SLVT share | under 10% of area; at most 28% | 2.80%; 8.97% | 2.74%; 25.14% of 66,492 cells | own cell check |
| scan chains | 16, every chain shifts | 16 of 16 | 16 of 16, chain 7 with the new flop (866 flops), 187 spare flops outside | own scan flush |
| spare cells | as planned, inputs tied, outputs open, clear of straps and band, reach 35 um | - | 94 of 94 clusters, the 14 used cells listed, reach 30.0 um | own spare check |
| electrical, routing, DRC, LVS, crossings, structure | pass | pass | pass | sign-off |
| static IR drop | 3% (2% design target) | 1.46% (10.2 mV) | 1.46% | sign-off `ir` |
| hand-off views | equal to the committed views | 8 of 8 (`views/1.2`) | 8 of 8 (`views/2.2`) | sign-off `rebuilt` |

## Open

- Release 2.2 misses its `cells_added` goal, listed in `signoff/pending`: 1
  against 0, although both DEFs hold the same 209,232 components and cells
  removed, moved and resized are 0. The report does not name the cell; a run
  of `frozen` alone without the clock tree in `keep` still reads 1, so the
  figure counts one of the 14 reused spares as added (`runs/metal_eco.rst`).
  The goal was set before the first run and is kept.
- Release 2.2 holds 28 func FF hold endpoints within 10 ps of their limit,
  against release 2.1's 17, all of them frame-input paths; its worst func FF
  hold is +7.7 ps against +8.3 ps, within the 2 ps that the goals allow. At
  sign-off 1,108 endpoints lose more than 0.3 ps (at most 2.3 ps) although
  the change is far from most of them; the cause was not found
  (`runs/metal_eco.rst`).
- No pattern generator was run on release 2.2's chain list; the scan flush
  shifts all 16 chains with the new flop in chain 7.
- Release 2.1 misses its power goal, listed in `signoff/pending`: 256.2184
  mW against 256.2135 (the plan counted the spares' leakage, +0.0023 mW as
  measured, but not the switching power that the tie wires' capacitance adds
  to their neighbours, +0.0052 mW, with no wire of release 2.0 moved). The
  goal leaves a few fF for all such wire, so clusters with their inputs on
  one tie net each cannot meet it; a tie cell beside each spare would need a
  new plan. A trial with clusters moved to quieter wiring and packed into
  fewer rows (`make spare_quiet_trial`, workspace build of `50a2893`) read
  256.2169 mW, its switching rise alone over the goal's whole allowance, and
  broke the reach bound (`runs/spare_cells.rst`).
- A used spare flop stays outside the scan chains unless a change restitches
  them (release 2.2's does), and is then an unknown state for the pattern
  generator.
- Three mutants survive, `issue_realigner.sv:172` (unreachable in a model
  check of the realigner), `register_port.sv:91` (line 99 in the ECO's copy
  and 101 in release 2.2's, needs a write the interface forbids) and `release_engine.sv:535` (changes
  only an entry that is never read).
- Review rows 8, 9, 11 and 12 have no planted fault, R4's fault and half of
  row 10 go uncaught, and caps rows G2, G3 and G5 have no run.
- Functional hold at FF is +2.9 ps (+3.0 ps in 1.0) on the frame inputs,
  under the repair's 10 ps aim, because sign-off extracts differently.
- Release 1.2 meets its goals thinly (10,153.7 um2 against at most 10,154, FF
  hold +3.0 ps against release 1.1's +2.9 ps).
- 1,082 scan-path delay cells stay on 904 hops within the clock trees of
  release 1.2, and 973 on 873 hops in release 2.0, whose issue group keeps
  448 of them although its chains follow the clock leaves (most stand for the
  flow's 10 ps hold margin, by estimate; none was removed).
- Release 2.0's flow synthesizes with ideal clocks, and reads setup 5.1 ps
  better than sign-off; its east outputs keep +15.3 ps at SS.
- In a fresh clone, as in the clean run and CI, the sign-off reports `lock`
  not applicable; `signoff lock` passes in the project's workspace.
- At the reset caps the four-starts input figure is 76.76%, and caps of 0 and
  the idle timing rest on the bench alone.
- The ECO's floorplan check skips two stitched-placement items, and the
  router's netlist update gave up on one net that sign-off's `equiv` proves.
- The SRAM and register-file models are abstract, so their paths, the power
  and the IR drop are estimates.
- Release 1.0's LEF abstract declares no symmetry, and 1.1's `SYMMETRY X`.

## Building

| make target | what it does |
|---|---|
| `ci` | the landing checks, with the ECO copy's bench, the grade's early sign-off run and the bad inputs of the spare, slack, splice and built-timing checks (`.ci/run` runs them in three lanes side by side: 13 of 13 in 11.3 minutes on a clean clone of `97146ee` with an empty HOME, within CI's 20-minute aim) |
| `final`, `eco_final`, `recovery_final` | release 1.0 through the routed GDS, the ECO of 1.1 on it, the recovery of 1.2 on that |
| `views`, `eco_views`, `recovery_views` | hand-off views (the `_commit` targets copy the text views to `views/`, `views/1.1`, `views/1.2`) |
| `grade_final`, `grade_views` | release 2.0, the 1.1 GHz grade, from synthesis to GDS, and its views (`grade_views_commit` copies them to `views/2.0`) |
| `grade_analysis`, `grade_analysis_final` | release 1.2's or the grade's routed database timed at 909 ps, failing endpoints by class |
| `spare_plan`, `spares_final`, `spares_views`, `spares_checks`, `spares_picture`, `spare_wire_cap` | release 2.1: the spare plan from release 2.0's DEF (writes `flow/spare_clusters.csv` and `runs/spare_plan.rst`), the spare stage to GDS, its views (`spares_views_commit` copies them to `views/2.1`), its own checks (spare check, with `SPARE_USED=<list>` for a change's used spares, slack against 2.0, floorplan, clock tree, cells, scan flush), its picture and the parasitics of 2.1 against 2.0; `spare_quiet_trial` builds the quiet-point trial beside it (`runs/spare_cells.rst`) |
| `metal_eco_plan`, `metal_eco_final`, `metal_eco_views`, `metal_eco_checks`, `metal_eco_timing`, `metal_eco_picture`, `metal_eco_worst_paths` | release 2.2: the plan's figures from release 2.1's database (`runs/metal_eco_plan.rst`), the three-session stage to GDS, its views (`metal_eco_views_commit` copies them to `views/2.2`), its own checks (spare check with the used list, slack against 2.1, floorplan, clock tree, cells, scan flush), the built timing of the new paths (`runs/metal_eco_built.rst`, `runs/paths/2.2`), its picture and the sign-off run's worst paths; `metal_eco_bench` runs the patched copy's bench, coverage and mutants |
| `signoff` | all six releases from a clean checkout, their sign-off configurations and the own checks on each database |
| `model`, `eco_model` | the Murphi models (outside CI) |

The project needs the machine's `signoff` command, whose SIGNOFF PASS is the
sign-off, and the tools that `tools/README.rst` lists with their versions.

## Where to look

`doc/` holds the specification, the interface (ports and registers), the
design review, the protocol models, the notes for the adapter top
(`integration.rst`) and the release note (`release.rst`, with each release's
figures, views and pictures and the open points in full). `runs/` holds the
run records (release 2.1's in `spare_cells.rst` and `spare_plan.rst`, release
2.2's in `metal_eco.rst`, `metal_eco_plan.rst` and `metal_eco_built.rst`),
every sign-off figure (`signoff.csv`), the excerpts of the clean sign-off runs
(`clean_signoff.txt`) and the worst paths of each mode and corner of 1.0
(`paths/`), 2.0 (`paths/2.0`) and 2.2 (`paths/2.2`, with those through the new
logic). `tools/` holds the tool-specific scripts, hooks and log excerpts.
