# rx_deaggregator

The receive de-aggregator of one port of a PCIe-over-Ethernet switch adapter.
It takes 1,024-bit frames from an 800GbE MAC, puts the frames of each of 8
sources back into sequence order through a four-frame window, acknowledges
them cumulatively to the transmit framer, and issues their PCIe TLPs onto the
1,024-bit crossbar issue bus in PCIe order. The block is built flat in ASAP7
with 23 SRAM macros, at 1.0 GHz (releases 1.0 to 1.2) and as a 1.1 GHz grade
(release 2.0) in the same outline and with the same pins.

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

All four releases are signed off with SIGNOFF PASS (1.0 also with
`--release`) and the project's own checks. One clean `make -j2 signoff` of
`8e791f9` (a fresh clone, empty HOME, 172 minutes) rebuilt all four
with the recorded DEFs (1.0 `2d60fe17...`, 1.1 `93ab230c...`, 1.2
`7ce4c8e9...`, 2.0 `6814434d...`) and all 32 committed views byte for byte,
gave SIGNOFF PASS for the four configurations, passed every own check on each
database and exited 0; every figure of `runs/signoff.csv` came out the same
(`doc/release.rst`, Clean sign-off). Later commits change CI, add an
analysis script and change documents.
`signoff/pending` is empty. The adapter top must follow release 1.2's scan
timing (`doc/integration.rst`, Release 1.2) with either grade, and take the
grade's clock, views and power (`doc/integration.rst`, Release 2.0).

## Targets and results

Release 1.0's figures come from `make final` at `67ee83f`, 1.1's from the ECO
build of `6a9f4eb`, 1.2's from the recovery build of `301bf71` (final DEF
sha256 `7ce4c8e9...`) and 2.0's from the grade build of `83086eb` (final DEF
sha256 `6814434d...`, sign-off run `signoff run
signoff/rx_deaggregator_1100mhz.toml -j 10 --record`, own checks `make
grade_checks`; record `runs/speed_grade.rst`). Each has its sign-off run with `--record` (in
`runs/signoff.csv`, for 1.2 `signoff run signoff/rx_deaggregator_recovery.toml
-j 10 --record`) and its own checks (`make recovery_checks` for 1.2). The
clean run above gave the same figures.

| target | limit | 1.0 | 1.1 (ECO) | 1.2 (recovery) | 2.0 | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass | SIGNOFF PASS, 32 checks pass | SIGNOFF PASS, 32 checks pass (31 in the run that wrote the record) | SIGNOFF PASS, 31 checks pass | recorded runs; the clean `make signoff` gave SIGNOFF PASS for all four (30, 31, 31 and 31 checks, `lock` not applicable in a clone) |
| power at the workload, of which the macros take 176.6 mW in every release (an estimate, the Liberty figure plus the power that the specification states for each macro) | goal of 1.2 at most 229.03 mW (1.1 less the estimated gains) | 229.2 mW | 229.31 mW | 228.44 mW (-0.86 mW) | 256.21 mW at 1.1 GHz (232.9 mW per GHz, 1.2: 228.4), macros 193.9 mW with the stated 1.1 times | sign-off `power`, `goals` |
| standard-cell area | goal of 1.2 at most 10,154 um2 | 10,173.3 um2 | 10,261.9 um2 | 10,153.7 um2 (-108.2 um2) | 10,841.6 um2 | sign-off `placement`, `goals` |
| size of the change | added at most 2,000 (1.1) or 100 (1.2), moved 0 | - | 918 added, 106 removed, 0 resized, 0 moved, 1,607 nets rerouted | 22 added (16 tail latches, 6 frame-input delay cells), 225 removed, 8,249 resized (swapped or down-sized), 0 moved, 16,543 nets rerouted | a new layout from synthesis | sign-off `frozen`, `goals` |
| frozen ports, pins, pin order, outline, placement and clock tree (1.2 also logic) | unchanged but the listed cells | - | pass (80 removed gates and 28 new flops listed) | pass (225 removed delay cells and 16 tail latches listed) | pass (ports, pins, pin order and outline against 1.2's DEF) | sign-off `frozen` |
| setup WNS, func, SS / TT / FF | 0, and for 1.2 not under 1.1's figure or 10 ps | +13.7 / +81.0 / +113.5 ps | +13.7 / +81.0 / +113.5 ps | +14.2 / +82.1 / +114.5 ps | +15.3 / +73.6 / +103.6 ps at 909 ps | sign-off `slack` |
| hold WNS, func, SS / TT / FF | as for setup | +24.3 / +16.2 / +3.0 ps | +24.7 / +15.7 / +2.9 ps | +19.9 / +14.9 / +3.0 ps | +17.5 / +13.0 / +8.0 ps | sign-off `slack` |
| setup / hold WNS, shift, SS | as for setup | +226.6 / +29.7 ps (hold +10.1 ps at FF) | +84.0 / +29.7 ps (hold +10.1 ps at FF) | +93.6 / +29.7 ps (hold +10.5 ps at FF) | +18.2 / +28.3 ps (hold +11.6 ps at FF) | sign-off `slack` |
| endpoints within 10 ps of failing, SS setup / FF hold | reported | - | 0 / 205 | 0 / 195 | 0 / 23 | `scripts/slack_histogram.py` on the sign-off runs |
| lane rate, workload (`beat_rate_pct`) | at least 95 | 96.75 | 96.75 | 96.75 | 96.75 | sign-off `bench`, `test=workload` |
| four starts after an open, idle cap 32 | input figure at least 87 | - | 87.70 | 87.70 (84.86 lanes) | 87.70 (84.86 lanes) | sign-off `bench`, `then=four_starts_open` |
| busy source beside seven idle ones | at least 0.35 reads a cycle | 0.48 | 0.48 | 0.48 | 0.48 | sign-off `bench`, `then=idle_grants` |
| bench runs | all pass, RTL and netlists | 12 of 12, gate-level runs pass | 12 of 12 (19 cases), gate-level runs pass | as 1.1 | 12 of 12 (19 cases), gate-level runs pass | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 100% lines, 99.41% branches | 100% lines (1,433), 99.43% branches | as 1.1 | 100% lines, 99.43% branches | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 96.7% / 90% | 96.7% / 90% (3 survivors, under Open) | as 1.1 | 96.7% / 90% | sign-off `mutants` |
| planted faults | each caught | 14 of 14 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off `faults` |
| insertion delay at SS, `core_clk`, `txf_clk` | 350 ps at every sink | 332.0 ps, 176.8 ps | 332.2 ps, 176.8 ps | 333.4 ps, 176.2 ps | 327.5 ps, 117.6 ps | own clock tree check |
| skew at SS, sinks without offset, `core_clk`, `txf_clk` | 80 ps | 32.2 ps, 11.1 ps | 31.8 ps, 11.1 ps | 33.3 ps, 10.9 ps | 33.2 ps, 0.9 ps | own clock tree check |
| skew schedule at SS, macros, issue registers | plan -50 ps and -120 ps, each group within 15 ps | -54.9 ps, -120.6 ps | -55.0 ps, -120.8 ps | -55.1 ps, -121.0 ps | -51.7 ps, -120.3 ps (plan -50 and -115 ps), reset synchronizer -112.9 ps (plan -105 ps) | own clock tree check |
| hold buffers | under 10% of standard-cell area | 2.94% | 2.92% (4,407) | 2.80% (4,188 cells) | 2.80% (4,386 cells) | own cell check |
| SLVT share | at most 28% | 16.84% of 59,656 | 16.78% of 60,494 | 8.97% of 60,291 standard cells | 25.91% of 64,518 standard cells | own cell check |
| starting utilization, outline | 52%, about 3:2, die at most 69,000 um2 | 52.5% at scan stitching, die 216.00 x 317.52 um (68,584 um2) | the floorplan of 1.0 (`frozen`) | as 1.1 | 52.7% at scan stitching, the die of 1.2 (`frozen`) | floorplan checks, sign-off `goals` |
| scan chains | 16, every chain shifts | 16 of 16 | 16 of 16 | 16 of 16 on the routed netlist, tail latches included | 16 of 16 on the routed netlist, chains of 847 to 867 flops | own scan flush |
| electrical, routing, DRC, LVS | no violation, no marker | pass | pass | pass | pass | sign-off `electrical`, `routing`, `drc`, `lvs` |
| static IR drop | 3% (2% design target) | 1.47% | 1.47% (10.3 mV) | 1.46% (10.2 mV) | 1.46% (10.2 mV) | sign-off `ir` |
| equivalence, RTL match, crossings, structure | pass | pass | pass | pass (against 1.1's patched RTL) | pass (against 1.1's patched RTL) | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| hand-off views | equal to the committed views | 8 of 8 (`views/`) | 8 of 8 (`views/1.1`) | 8 of 8 (`views/1.2`) | 8 of 8 (`views/2.0`) | sign-off `rebuilt` |

## Open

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
| `ci` | the landing checks, with the ECO copy's bench and the grade's early sign-off run (`.ci/run` runs them in three lanes side by side: 10 of 10 in 10.0 minutes on a clean clone of `2e9ab76` with an empty HOME, and 9 of 9 in 12.8 minutes at `7b6687e` beside two sign-off runs, within CI's 20-minute aim) |
| `final`, `eco_final`, `recovery_final` | release 1.0 through the routed GDS, the ECO of 1.1 on it, the recovery of 1.2 on that |
| `views`, `eco_views`, `recovery_views` | hand-off views (the `_commit` targets copy the text views to `views/`, `views/1.1`, `views/1.2`) |
| `grade_final`, `grade_views` | release 2.0, the 1.1 GHz grade, from synthesis to GDS, and its views (`grade_views_commit` copies them to `views/2.0`) |
| `grade_analysis`, `grade_analysis_final` | release 1.2's or the grade's routed database timed at 909 ps, failing endpoints by class |
| `signoff` | all four releases from a clean checkout, their sign-off configurations and the own checks on each database |
| `model`, `eco_model` | the Murphi models (outside CI) |

The project needs the machine's `signoff` command, whose SIGNOFF PASS is the
sign-off, and the tools that `tools/README.rst` lists with their versions.

## Where to look

`doc/` holds the specification, the interface (ports and registers), the
design review, the protocol models, the notes for the adapter top
(`integration.rst`) and the release note (`release.rst`, with each release's
views and pictures and the open points in full). `runs/` holds the run
records, every sign-off figure (`signoff.csv`), the excerpt of the clean
sign-off run (`clean_signoff.txt`) and the ten worst paths of each
mode and corner of 1.0 (`paths/`) and of 2.0 (`paths/2.0`). `tools/` holds the tool-specific scripts,
hooks and log excerpts.
