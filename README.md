# rx_deaggregator

The receive de-aggregator of one port of a PCIe-over-Ethernet switch adapter.
It takes 1,024-bit frames from an 800GbE MAC, puts the frames of each of 8
sources back into sequence order through a four-frame window, acknowledges
them cumulatively to the transmit framer, and issues their PCIe TLPs onto the
1,024-bit crossbar issue bus in PCIe order. The block is built flat in ASAP7
with 23 SRAM macros, at 1.0 GHz (releases 1.0 to 1.2) and as a 1.1 GHz grade
(release 2.0, and 2.1 with spare cells) in the same outline and with the
same pins.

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
| 2.1 | 2.0 with 94 clusters of spare cells in its free sites, for metal-only changes | spare build of `f0015f0` (`flow/spares.mk`), in its clean `make signoff` | `signoff/rx_deaggregator_spares.toml` | `views/2.1` |

Releases 1.0 to 2.0 are signed off with SIGNOFF PASS (1.0 also with
`--release`) and the project's own checks; one clean `make -j2 signoff` of
`8e791f9` rebuilt all four with the recorded DEFs and views and passed, and
one of `f0015f0` rebuilt all five with the recorded DEFs and all 40 views
byte for byte in 197 minutes, gave SIGNOFF PASS for 1.0 to 2.0 and SIGNOFF
OPEN for 2.1, passed every own check and exited 0 (`doc/release.rst`, Clean
sign-off); later commits add the spare check's used list, a parasitics
comparison, the spare stage's trial settings (off for release 2.1, whose
stage at `50a2893` rebuilt its DEF byte for byte), records and documents. Release 2.1 is not signed off: its
sign-off gives SIGNOFF OPEN, with 30 checks passing and one goal missed,
power by 0.0049 mW, which stands open in `signoff/pending` with its cause
(`runs/spare_cells.rst`); no wire of release 2.0 moves, so nets rerouted
meets its goal (94, the tie nets). The adapter top
can take release 1.2 at 1.0 GHz or, at 1.1 GHz, release 2.0 or 2.1 in the
same slot; it follows release 1.2's scan timing with either grade
(`doc/integration.rst`).

<img src="doc/images/2.1/spares.png" alt="Spare cells of release 2.1" width="300">

Release 2.1's spares over the block (`make spares_picture`, build of
`bb5ae08`'s stage, DEF `1fb6cc50...`): clusters of 19 spare cells and 2 tie
cells on a 40 um grid, with more beside the control units and where the grid
left a site over 25 um from a cluster; the cells lie a median 1.5 um from
their cluster's point (every cell but the flops within 7.1 um, the farthest
flop 27.3 um, since a flop needs clear M2 for its scan enable), and the east
issue band keeps none.

## Targets and results

The releases that the adapter top can take now. Release 1.2's figures come
from the recovery build of `301bf71` (final DEF sha256 `7ce4c8e9...`) and
its sign-off run `signoff run signoff/rx_deaggregator_recovery.toml -j 10
--record`, with `make recovery_checks`; release 2.1's from the clean `make
-j2 signoff` of `f0015f0` (final DEF sha256 `1fb6cc50...`, its sign-off run
`signoff run signoff/rx_deaggregator_spares.toml -j 4` and `make
spares_checks`; its rows of `runs/signoff.csv` from `signoff run
signoff/rx_deaggregator_spares.toml -j 6 --record` on the workspace build of
`23a76a0`, same DEF and figures; record `runs/spare_cells.rst`). Release 2.1's 24 setup and
hold items lie within 2 ps of release 2.0's (`make spare_slack`). Releases 1.0, 1.1 and 2.0
stand in `doc/release.rst`, Targets and results by release.

| target | limit | 1.2 (1.0 GHz) | 2.1 (1.1 GHz) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 32 checks pass | SIGNOFF OPEN, not signed off: 30 checks pass (lock not applicable in a clone), `goals` open on power alone (`signoff/pending`) | 1.2 recorded run; 2.1 clean `make signoff` of `f0015f0` |
| power at the workload (macros 176.6 mW in 1.2, 193.9 mW at 1.1 GHz) | 1.2: at most 229.03 mW; 2.1: at most 2.0's 256.2108 plus the planned spare leakage, 256.2135 mW | 228.44 mW | 256.2184 mW, missed by 0.0049 mW (leakage +0.0023, switching of the tie wires' neighbours +0.0052) | sign-off `power`, `goals` |
| standard-cell area | 1.2: at most 10,154 um2; 2.1: at most 11,067.8 um2 | 10,153.7 um2 | 11,067.75 um2 (2.0's 10,841.6 plus 226.1 of spares, 2.09%) | sign-off `placement`, `goals` |
| size of the change | 1.2: at most 100 added, 0 moved; 2.1: at most 1,974 added, 0 moved, removed or resized, 94 nets rerouted | 22 added, 225 removed, 8,249 resized, 0 moved | 1,880 added (the 94 open tie-high cells aside), 0 moved, removed or resized, 94 nets rerouted (the tie nets; no wire of 2.0 moved) | sign-off `frozen`, `goals` |
| frozen against the start | unchanged but the listed cells | pass against 1.1 (logic, placement, clock tree, ports, pins) | pass against 2.0's DEF (ports, pins, pin order, outline, placement, clock tree, logic, netlist; `spare_*` excepted) | sign-off `frozen` |
| setup WNS, func, SS / TT / FF | 0; 2.1: not under 2.0's less 2 ps in each mode and corner | +14.2 / +82.1 / +114.5 ps at 1,000 ps | +15.3 / +73.6 / +103.5 ps at 909 ps | sign-off `slack`, `make spare_slack` |
| hold WNS, func, SS / TT / FF | as for setup | +19.9 / +14.9 / +3.0 ps | +17.9 / +13.2 / +8.3 ps | sign-off `slack` |
| setup / hold WNS, shift, SS | as for setup | +93.6 / +29.7 ps (hold +10.5 ps at FF) | +18.1 / +28.3 ps (hold +11.6 ps at FF) | sign-off `slack` |
| endpoints within 10 ps, SS setup / FF hold | reported | 0 / 195 | 0 / 17 (2.0: 0 / 23) | `scripts/slack_histogram.py` on the sign-off runs |
| lane rate, workload | at least 95 | 96.75 | 96.75 | sign-off `bench` |
| four starts after an open; busy source beside seven idle ones | at least 87; at least 0.35 | 87.70; 0.48 | 87.70; 0.48 | sign-off `bench` |
| bench, gate-level runs | all pass | 12 of 12 (19 cases), pass | 12 of 12 (19 cases), pass | sign-off `bench`, `gatesim` |
| coverage, mutants all / control, planted faults | 90%, 85% / 70%, each caught | 100% lines, 99.43% branches, 96.7% / 90%, 5 of 5 | as 1.2 | sign-off `coverage`, `mutants`, `faults` |
| insertion delay at SS, `core_clk`, `txf_clk` | 350 ps | 333.4 ps, 176.2 ps | 327.5 ps, 117.6 ps | own clock tree check |
| skew at SS, sinks without offset | 80 ps | 33.3 ps, 10.9 ps | 33.2 ps, 0.9 ps | own clock tree check |
| skew schedule at SS, macros, issue registers, reset synchronizer | each group within 15 ps of plan | -55.1, -121.0 ps (plan -50, -120) | -51.7, -120.3, -112.9 ps (plan -50, -115, -105) | own clock tree check |
| hold buffers; SLVT share | under 10% of area; at most 28% | 2.80%; 8.97% | 2.74%; 25.14% of 66,492 cells | own cell check |
| scan chains | 16, every chain shifts | 16 of 16 | 16 of 16, the 188 spare flops outside them | own scan flush |
| spare cells | as planned, inputs tied, outputs open, clear of straps and band, reach 35 um | - | 94 of 94 clusters, 4,042 inputs tied, reach 30.0 um | own spare check |
| electrical, routing, DRC, LVS, equivalence, RTL, crossings, structure | pass | pass | pass | sign-off |
| static IR drop | 3% (2% design target) | 1.46% (10.2 mV) | 1.46% (10.2 mV) | sign-off `ir` |
| hand-off views | equal to the committed views | 8 of 8 (`views/1.2`) | 8 of 8 (`views/2.1`) | sign-off `rebuilt` |

## Open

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
  them, and is then an unknown state for the pattern generator.
- Three mutants survive, `issue_realigner.sv:172` (unreachable in a model
  check of the realigner), `register_port.sv:91` (line 99 in the ECO's copy,
  needs a write the interface forbids) and `release_engine.sv:535` (changes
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
| `ci` | the landing checks, with the ECO copy's bench, the grade's early sign-off run and the spare and slack checks' bad inputs (`.ci/run` runs them in three lanes side by side: 12 of 12 in 11.8 minutes on a clean clone of `f249cf5` with an empty HOME, beside a clean `make -j2 signoff`, within CI's 20-minute aim) |
| `final`, `eco_final`, `recovery_final` | release 1.0 through the routed GDS, the ECO of 1.1 on it, the recovery of 1.2 on that |
| `views`, `eco_views`, `recovery_views` | hand-off views (the `_commit` targets copy the text views to `views/`, `views/1.1`, `views/1.2`) |
| `grade_final`, `grade_views` | release 2.0, the 1.1 GHz grade, from synthesis to GDS, and its views (`grade_views_commit` copies them to `views/2.0`) |
| `grade_analysis`, `grade_analysis_final` | release 1.2's or the grade's routed database timed at 909 ps, failing endpoints by class |
| `spare_plan`, `spares_final`, `spares_views`, `spares_checks`, `spares_picture`, `spare_wire_cap` | release 2.1: the spare plan from release 2.0's DEF (writes `flow/spare_clusters.csv` and `runs/spare_plan.rst`), the spare stage to GDS, its views (`spares_views_commit` copies them to `views/2.1`), its own checks (spare check, with `SPARE_USED=<list>` for a change's used spares, slack against 2.0, floorplan, clock tree, cells, scan flush), its picture and the parasitics of 2.1 against 2.0; `spare_quiet_trial` builds the quiet-point trial beside it (`runs/spare_cells.rst`) |
| `signoff` | all five releases from a clean checkout, their sign-off configurations and the own checks on each database |
| `model`, `eco_model` | the Murphi models (outside CI) |

The project needs the machine's `signoff` command, whose SIGNOFF PASS is the
sign-off, and the tools that `tools/README.rst` lists with their versions.

## Where to look

`doc/` holds the specification, the interface (ports and registers), the
design review, the protocol models, the notes for the adapter top
(`integration.rst`) and the release note (`release.rst`, with each release's
views and pictures and the open points in full). `runs/` holds the run
records (release 2.1's in `spare_cells.rst` and `spare_plan.rst`), every sign-off figure (`signoff.csv`), the excerpt of the clean
sign-off run (`clean_signoff.txt`) and the ten worst paths of each
mode and corner of 1.0 (`paths/`) and of 2.0 (`paths/2.0`). `tools/` holds the tool-specific scripts,
hooks and log excerpts.
