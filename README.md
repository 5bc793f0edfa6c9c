# rx_deaggregator

The receive de-aggregator of one port of a PCIe-over-Ethernet switch adapter.
It takes 1,024-bit frames from an 800GbE MAC, puts each of 8 sources' frames
back into sequence order through a four-frame window, acknowledges them
cumulatively to the transmit framer, and issues their PCIe TLPs onto the
1,024-bit crossbar issue bus in PCIe order. It is built flat in ASAP7 at
1.0 GHz with 23 SRAM macros. The specification is in `doc/specification.rst`,
the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst`, the protocol models in `doc/protocol_models.rst` and
the notes for the adapter top in `doc/integration.rst`.

Three releases are built from this repository, and all three are **signed off**.

**Release 1.0** is commit `49fdbb6` (tag `1.0`), the routed build of
`67ee83f`'s flow. `signoff run signoff/rx_deaggregator.toml` gives SIGNOFF
PASS on it (also with `--release`), and the project's own checks pass on the
same database. Its release note, with the hand-off views and how each is
rebuilt, is `doc/release.rst`.

**Release 1.1** adds the `GRANT_CAPS` register, which makes the grant
allocator's two caps programmable (`doc/interface.rst`, Registers and Caps
and starvation), as a functional ECO on release 1.0's routed database. The
RTL, testbench, case and model changes are patches in `eco/` that make
applies to a copy under `build/eco`; `flow/eco.mk` synthesizes the copy and
brings the changed logic into 1.0's database with its cells locked: 918
cells added (28 of them new scan flops), 80 dead gates removed, no cell of 1.0
moved, and 1,607 nets routed again.
`signoff run signoff/rx_deaggregator_eco.toml` gives SIGNOFF PASS on the ECO
database, with a `[frozen]` table against 1.0's routed DEF; the record of the
ECO is `runs/functional_eco.rst` and its views are in `views/1.1`.

**Release 1.2** is release 1.1 with less power and area at the same function
and timing, built by `flow/recovery.mk` as stages on 1.1's routed database:
225 hold and scan-path delay cells that hold no longer needs removed, 3,669
logic cells swapped to LVT and 4,580 given a smaller drive where setup keeps
30 ps and hold 20 ps by the flow's extraction, a lockup latch at each chain
tail, and six delay cells at frame inputs; no cell of 1.1 moved. Power at the
workload falls from 229.31 to 228.44 mW and standard-cell area from 10,261.9
to 10,153.7 um2, against goals of at most 229.03 mW and 10,154 um2 set from
the analysis before the first recovery run was judged.
`signoff run signoff/rx_deaggregator_recovery.toml` gives SIGNOFF PASS with a
`[frozen]` table against 1.1's routed DEF (ports, pins, pin order, outline,
logic up to sizes and buffers, placement and clock tree). The scan chains now
take `scan_in` after the falling edge of `scan_clk` and change `scan_out`
after it, which the adapter top must follow (`doc/integration.rst`, Release
1.2). The record with the analysis that set the goals is
`runs/power_recovery.rst`, and the views are in `views/1.2`.

`make signoff` from a clean checkout of `e6ce5c0` (later commits change
documents, the README, an analysis-only make target and its script), with an
empty HOME, rebuilt all three releases with DEFs identical to those of the
recorded runs (1.0 `2d60fe17...`, 1.1 `93ab230c...`, 1.2 `7ce4c8e9...`) and
exited 0 after 123 minutes: SIGNOFF PASS for `rx_deaggregator` (31 checks),
`rx_deaggregator_eco` (32 checks) and `rx_deaggregator_recovery` (32 checks,
frozen, goals and record among them; antenna and levels not applicable), and
every own check passed on each database (floorplan, clock tree, cells, scan
flush of 16 chains).

`signoff/pending` is empty. The figures below name the commit and run that
made them.

![Routed layout](doc/images/routed.png)

The routed design (`doc/images/routed.png`, drawn by `scripts/layout_picture.tcl`
from `build/flow/final/rx_deaggregator.def`): three rows of SRAM slice pairs
facing their pin channels, the register files in the north band, the issue
bus on the east edge and the frame input on the west.

`make pictures BUILD_NAME="routed build of 67ee83f"` redraws this picture
and four more from the same build: the floorplan (`doc/images/floorplan.png`,
macros named, halos, pin groups and M7 straps) and the `core_clk` tree
coloured by level with the clock gates marked (`doc/images/clock_tree.png`)
are shown in `doc/integration.rst`, and two maps show where the cells and
wires crowd. The placement density (`doc/images/density.png`, from
`5_detail_place`, 5 um bins) counts the macros as full. The global-route
congestion (`doc/images/congestion.png`, from the routes stored in
`8_global_route`, 2.28 um bins) is OpenROAD's heat map of the layout tool's
routes.

![ECO of release 1.1](doc/images/eco.png)

The ECO of release 1.1 (`doc/images/eco.png`, drawn by `make eco_picture` from
`build/eco/final/rx_deaggregator.def` against release 1.0's DEF): the 890
cells and 28 scan flops that it added, most of them beside the grant
allocator between the first SRAM row and the register files, and the 80 gates
that it removed there. The few cells at the register files are buffers that
the repair put behind the new tie cells.

![Recovery of release 1.2](doc/images/recovery.png)

The recovery of release 1.2 (`doc/images/recovery.png`, drawn by `make
recovery_picture` from `build/recovery/final/rx_deaggregator.def` against
release 1.1's DEF): the 3,669 cells swapped to LVT (light blue) lie mostly in
the north band and around the register files, the 4,580 smaller drives
(blue) along the channels between the SRAM columns, and the 225 removed
delay cells (green) beside the SRAM write paths and the frame input; the 22
added cells (red) are the tail latches and the frame-input delay cells.

## RTL freeze

The RTL was frozen at commit `2fba881` with a die of 216.00 x 317.52 um
(`die_area_um2` 68,584, goal at most 69,000) and a core of 207.36 x 308.88
um. Two changes followed, each with its reason in its commit: the grant
allocator caps the grants of idle sources (`77a8a81`, a defect that let idle
sources starve a busy one), and the issue-port registers hold complements
(`7fd7506`, from the sign-off timing report of the issue outputs). The RTL is
unchanged since `7fd7506` apart from simulation-only checks; the outline is
unchanged. Release 1.1's RTL is that RTL with `eco/grant_caps_rtl.patch`,
and release 1.2 has the same RTL as release 1.1.

## Targets and results

Release 1.2's figures come from the recovery build of commit `301bf71`
(`make recovery_final` on the routed database of release 1.1, final DEF
sha256 `7ce4c8e9...`) and its sign-off run, `signoff run
signoff/rx_deaggregator_recovery.toml -j 10 --record`, whose figures are in
`runs/signoff.csv` under `rx_deaggregator_recovery`; `make recovery_checks`
ran the project's own checks on the same database, and the clean run above gave the same figures for all three releases. Release 1.1's come from the
ECO build of commit `6a9f4eb` and its sign-off run with `--record`
(`rx_deaggregator_eco`), release 1.0's from `make final` at commit `67ee83f`
and its sign-off run with `--record` (`rx_deaggregator`). The
records are `runs/power_recovery.rst` (the recovery), `runs/functional_eco.rst`
(the ECO), `runs/clock_tree.rst` (the designed tree), `runs/closure.rst` (the
builds and their misses), `runs/offset_hold.rst` and `runs/paths/` (the ten
worst paths of each mode and corner of 1.0).

| target | limit | release 1.2 (recovery) | release 1.1 (ECO) | release 1.0 | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 32 checks pass (31 in the run that wrote the record) | SIGNOFF PASS: 32 checks pass | SIGNOFF PASS: 31 checks pass | clean `make signoff` |
| power at the workload | goal of 1.2 at most 229.03 mW (1.1 less the estimated gains) | 228.44 mW (-0.86 mW) | 229.31 mW | 229.2 mW | sign-off `power`, `goals` |
| standard-cell area | goal of 1.2 at most 10,154 um2 | 10,153.7 um2 (-108.2 um2) | 10,261.9 um2 | 10,173.3 um2 | sign-off `placement`, `goals` |
| size of the change | goals: added at most 100 (1.2) / 2,000 (1.1), moved 0 | 22 added (16 tail latches, 6 frame-input delay cells), 225 removed, 8,249 resized (swapped or down-sized), 0 moved, 16,543 nets rerouted | 918 added, 106 removed, 0 resized, 0 moved, 1,607 nets rerouted | - | sign-off `frozen`, `goals` |
| frozen: ports, pins, pin order, outline, placement, clock tree (1.2 also logic) | unchanged but the listed cells | pass (225 removed delay cells and 16 tail latches listed) | pass (80 removed gates and 28 new flops listed) | - | sign-off `frozen` |
| setup WNS, func, SS / TT / FF | 0; 1.2 not under 1.1's figure or 10 ps | +14.2 / +82.1 / +114.5 ps | +13.7 / +81.0 / +113.5 ps | +13.7 / +81.0 / +113.5 ps | sign-off `slack` |
| hold WNS, func, SS / TT / FF | same | +19.9 / +14.9 / +3.0 ps | +24.7 / +15.7 / +2.9 ps | +24.3 / +16.2 / +3.0 ps | sign-off `slack` |
| setup / hold WNS, shift, SS | same | +93.6 / +29.7 ps (hold +10.5 ps at FF) | +84.0 / +29.7 ps (hold +10.1 ps at FF) | +226.6 / +29.7 ps (hold +10.1 ps at FF) | sign-off `slack` |
| endpoints within 10 ps of failing, SS setup / FF hold | reported | 0 / 195 | 0 / 205 | - | `scripts/slack_histogram.py` on the sign-off runs |
| lane rate, workload (`beat_rate_pct`) | at least 95 | 96.75 | 96.75 | 96.75 | sign-off `bench`, `test=workload` |
| four starts after an open, idle cap 32 | input figure at least 87 | 87.70 (84.86 lanes) | 87.70 | - | sign-off `bench`, `then=four_starts_open` |
| busy source beside seven idle ones | at least 0.35 reads a cycle | 0.48 | 0.48 | 0.48 | sign-off `bench`, `then=idle_grants` |
| bench runs | all pass, RTL and netlists | 12 of 12 (19 cases); gate-level runs pass | same | 12 of 12; gate-level runs pass | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 100% lines (1,433), 99.43% branches | same | 100% lines, 99.41% branches | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 96.7% / 90% (3 survivors, below) | same | 96.7% / 90% | sign-off `mutants` |
| planted faults | each caught | 5 of 5 | 5 of 5 | 14 of 14 | sign-off `faults` |
| insertion delay at SS | 350 ps at every sink | 333.4 ps (core_clk), 176.2 ps (txf_clk) | 332.2 ps, 176.8 ps | 332.0 ps, 176.8 ps | own clock tree check |
| skew at SS, sinks without offset | 80 ps | 33.3 ps (core_clk), 10.9 ps (txf_clk) | 31.8 ps, 11.1 ps | 32.2 ps, 11.1 ps | same |
| skew schedule at SS | each group within 15 ps of plan | macros -55.1 ps (plan -50), issue registers -121.0 ps (plan -120) | -55.0 ps, -120.8 ps | -54.9 ps, -120.6 ps | same |
| hold buffers | under 10% of standard-cell area | 2.80% (4,188 cells) | 2.92% (4,407) | 2.94% | own cell check |
| SLVT share | at most 28% | 8.97% of 60,291 standard cells | 16.78% of 60,494 | 16.84% of 59,656 | same |
| starting utilization, outline | 52%; about 3:2, die at most 69,000 um2 | the floorplan of 1.0 (`frozen`) | same | 52.5% at scan stitching; die 216.00 x 317.52 um (68,584 um2) | floorplan checks, sign-off `goals` |
| scan chains | 16, every chain shifts | 16 of 16 on the routed netlist, tail latches included | 16 of 16 | 16 of 16 | own scan flush |
| electrical, routing, DRC, LVS | no violation, no marker | pass | pass | pass | sign-off `electrical`, `routing`, `drc`, `lvs` |
| static IR drop | 3% (2% design target) | 1.46% (10.2 mV) | 1.47% (10.3 mV) | 1.47% | sign-off `ir` |
| equivalence, RTL match, crossings, structure | pass | pass (against 1.1's patched RTL) | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| hand-off views | equal to the committed views | 8 of 8 (`views/1.2`) | 8 of 8 (`views/1.1`) | 8 of 8 (`views/`) | sign-off `rebuilt` |

Macro power is 176.6 mW in every release, an estimate (the Liberty figure
plus the power that the specification states for each macro).

The cell count stays near 46,000 at synthesis: `STARTS_PER_BEAT` at 3 and 2
gave 51,136 and 51,026 cells, since the descriptor FIFO that they need
outweighs the descriptor lanes they save. The routed block holds 59,656
standard cells (without taps and fillers) and 23 macros. The function is not
cut to reach a size.

## Open

- Mutants that survive the sign-off runs of both releases: the realigner's
  tail-lane append (`issue_realigner.sv:172`), the register port's capture
  enable (`register_port.sv:91`, line 99 in the ECO's copy) and the release
  engine's second descriptor read enable (`release_engine.sv:535`). No bench
  run that keeps to the interface has caught them. The append takes lane 1
  from the second TLP only when the newest row holds fewer than two lanes,
  which a model checker showed unreachable on the realigner alone for TLPs of
  1 to 63 units. The capture differs only when the controller changes its
  data before `reg_acknowledge` rises, which the interface forbids. The extra
  descriptor read changes only the unused second entry of a one-TLP release,
  which the ordering queues store but never read (an argument from the code,
  not a proof). None is kept, because a keep entry takes its whole module out
  of the draw. No mutant of the ECO's draw falls on a changed line; a second
  draw with another seed, run on the bench's own checkout, caught both that
  did.
- Review rows 8, 9, 11 and 12 have no planted fault, since only a layout
  rebuild would show theirs; R4's fault (an asynchronous reset into the
  setup window) passes every bench run, and the "too kind" half of row 10 is
  not caught. Of the caps' review, rows G2 and G3 (a sender that sends beyond
  its grant) are sender rules that the block does not enforce and no run
  shows, and the `GRANT_CAPS` write that a core reset cuts short (G5) has no
  run (`doc/design_review.rst`).
- Hold at FF keeps +2.9 ps in the functional mode (+3.0 ps in 1.0), on the
  frame inputs, thinner than the 10 ps the routed repair aims at, because
  sign-off's extraction differs from the flow's. The ECO's repair runs with a
  margin just under zero so as not to pad 1.0's endpoints, and checks 10 ps
  on every endpoint by the flow's own extraction afterwards.
- Release 1.2's goals are met thinly: standard-cell area 10,153.7 um2
  against at most 10,154, reached only by the sixth attempt, and hold at FF
  +3.0 ps on the frame inputs against release 1.1's +2.9 ps, kept by six
  delay cells that a stage puts in where the flow reads under 5.7 ps
  (`runs/power_recovery.rst`). The flow read near-critical hold at FF up to
  11.3 ps better than sign-off on release 1.2, inside the recovery's 20 ps.
- Within each clock tree, 1,082 scan-path delay cells stay on 904 hops where
  consecutive flops hang on different leaves (median 14 ps each); a lockup
  latch there would cost more area and clock power than the cells. The tail
  latches cost about 20 uW of clock power and 3.5 um2, for a scan interface
  on the falling edge at both ends. LVT to RVT swaps were not made (LVT logic
  leaks 0.07 mW in all), and port cells keep their size so that the Liberty
  views keep their pin loads.
- At the reset caps sources start idle with 4 grants of each class, so the
  four-starts run's input figure stays at 76.76%; with the idle cap raised to
  32 it is 87.70%, and the trade is the firmware's (`doc/integration.rst`).
  The window model gives every source one cap; the ECO's pipeline model
  changes its caps only between 1 and 2, so caps of 0 and the timing of the
  idle state rest on the bench (`doc/protocol_models.rst`).
- The ECO's floorplan check leaves out the two items of the stitched
  placement (utilization against 52% and the pin-to-pin chain trace); the
  frozen check and the scan flush cover them. The layout tool's netlist update
  gave up on one net, which its own gates mended; sign-off's `equiv` proves
  the result.
- The SRAM and register-file models are abstract: their timing views are
  typical only and their power is the Liberty figure plus the stated one, so
  paths through them, the power and the IR drop are estimates.
- Release 1.0's LEF abstract declares no symmetry; release 1.1's declares
  `SYMMETRY X`.

## Use

`make ci` runs the landing checks, the ECO copy's bench among them; `make
final` builds release 1.0 through the routed GDS, `make eco_final` the ECO
of release 1.1 on it and `make recovery_final` the recovery of release 1.2 on
that; `make views`, `make eco_views` and `make recovery_views` build the
hand-off views, and the matching `_commit` targets copy the text ones to
`views/`, `views/1.1` and `views/1.2`; `make recovery_analysis`,
`make recovery_tables` and `make recovery_hold_endpoints` write the tables of
`runs/power_recovery.rst`; `make signoff` builds all three releases from a
clean checkout, runs the three sign-off configurations and then the
project's own checks on each database (floorplan, clock tree, cells, scan
flush); `make model` and `make eco_model` run the Murphi models (outside CI).
The project needs the machine's `signoff` command, which is the sign-off (only
its SIGNOFF PASS is signed off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`.
