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

Two releases are built from this repository, and both are **signed off**.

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

`make signoff` from a clean checkout of `ccecfe9` (later commits change
documents, the picture scripts and `tools/README.rst` only) rebuilt both
releases, with DEFs identical to those of the recorded runs (1.0
`2d60fe17...`, 1.1 `93ab230c...`), and exited 0 after 84 minutes: SIGNOFF PASS
for `rx_deaggregator` (31 checks pass, the record among them) and for
`rx_deaggregator_eco` (32 checks pass, frozen and record among them; antenna
and levels not applicable), and every own check passed on both databases
(floorplan, clock tree, cells, scan flush of 16 chains).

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

## RTL freeze

The RTL was frozen at commit `2fba881` with a die of 216.00 x 317.52 um
(`die_area_um2` 68,584, goal at most 69,000) and a core of 207.36 x 308.88
um. Two changes followed, each with its reason in its commit: the grant
allocator caps the grants of idle sources (`77a8a81`, a defect that let idle
sources starve a busy one), and the issue-port registers hold complements
(`7fd7506`, from the sign-off timing report of the issue outputs). The RTL is
unchanged since `7fd7506` apart from simulation-only checks; the outline is
unchanged. Release 1.1's RTL is that RTL with `eco/grant_caps_rtl.patch`.

## Targets and results

Release 1.1's figures come from the ECO build of commit `6a9f4eb`
(`make eco_final` on the routed database of release 1.0) and its sign-off
run, `signoff run signoff/rx_deaggregator_eco.toml -j 8 --record`, whose
figures are in `runs/signoff.csv` under `rx_deaggregator_eco`; `make
eco_checks` ran the project's own checks on the same database. Release 1.0's
come from `make final` at commit `67ee83f` and its sign-off run with
`--record` (`runs/signoff.csv`, `rx_deaggregator`). The clean `make signoff`
above gave the same figures for both (its record checks pass). The records
are `runs/functional_eco.rst` (the ECO), `runs/clock_tree.rst` (the designed
tree), `runs/closure.rst` (the builds and their misses),
`runs/offset_hold.rst` and `runs/paths/` (the ten worst paths of each mode
and corner of 1.0).

| target | limit | release 1.1 (ECO) | release 1.0 | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 32 checks pass | SIGNOFF PASS: 31 checks pass | clean `make signoff` |
| ECO size | goals set from the patched netlist: added at most 2,000, moved 0, rerouted at most 4,000 | 918 added, 106 removed, 0 resized, 0 moved, 1,607 nets rerouted | - | sign-off `frozen`, `goals` |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass (80 removed gates and 28 new flops listed) | - | sign-off `frozen` |
| lane rate, workload (`beat_rate_pct`) | at least 95 | 96.75 | 96.75 | sign-off `bench`, `test=workload` |
| four starts after an open, idle cap 32 | input figure at least 87 | 87.70 (84.86 lanes) | - | sign-off `bench`, `then=four_starts_open` |
| four starts after an open, reset caps | reported | 76.76 | 76.76 | sign-off `bench`, `test=four_starts` |
| busy source beside seven idle ones | at least 0.35 reads a cycle | 0.48 | 0.48 | sign-off `bench`, `then=idle_grants` |
| request head behind a posted stream | within 64 offer loads, rate at least 95 | asserted; 96.78 | asserted; 96.78 | sign-off `bench`, `then=posted_stream` |
| bench runs | all pass, RTL and netlists | 12 of 12 (19 cases); gate-level runs pass | 12 of 12; gate-level runs pass | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 100% lines (1,433), 99.43% branches | 100% lines, 99.41% branches | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 96.7% / 90% (3 survivors, below) | 96.7% / 90% | sign-off `mutants` |
| planted faults | each caught | 5 of 5 (rows G5 to G8 and the lowered cap) | 14 of 14 | sign-off `faults` |
| setup WNS, func, SS / TT / FF | 0 | +13.7 / +81.0 / +113.5 ps | +13.7 / +81.0 / +113.5 ps | sign-off `slack` |
| hold WNS, func, SS / TT / FF | 0 | +24.7 / +15.7 / +2.9 ps | +24.3 / +16.2 / +3.0 ps | sign-off `slack` |
| setup / hold WNS, shift, SS | 0 | +84.0 / +29.7 ps (hold +10.1 ps at FF) | +226.6 / +29.7 ps (hold +10.1 ps at FF) | sign-off `slack` |
| insertion delay at SS | 350 ps at every sink | 332.2 ps (core_clk), 176.8 ps (txf_clk) | 332.0 ps, 176.8 ps | `make eco_checks`, `make check_clock_tree` |
| skew at SS, sinks without offset | 80 ps | 31.8 ps (core_clk), 11.1 ps (txf_clk) | 32.2 ps, 11.1 ps | same |
| skew schedule at SS | each group within 15 ps of plan | macros -55.0 ps (plan -50), issue registers -120.8 ps (plan -120) | -54.9 ps, -120.6 ps | same |
| hold buffers | under 10% of standard-cell area | 2.92% (4,407 cells, 299.3 of 10,261.9 um2) | 2.94% | `make eco_checks`, `make check_cells` |
| SLVT share | at most 28% | 16.78% of 60,494 standard cells | 16.84% of 59,656 | same |
| starting utilization | 52% | the floorplan of 1.0 (`frozen`) | 52.5% at scan stitching (54.4% routed) | `make check_floorplan`, sign-off `placement` |
| outline | about 3:2; die at most 69,000 um2 | core 207.36 x 308.88 um, die 216.00 x 317.52 um (68,584 um2) | same | floorplan checks, sign-off `goals` |
| pins, macros, keep-outs, layers (floorplan) | as specified | pass | pass | `make eco_checks`, `make check_floorplan` |
| scan chains | 16, every chain shifts | 16 of 16 on the routed netlist (28 new flops in chains 5, 9 and 10) | 16 of 16 | `make eco_checks`, `make scan_flush` |
| electrical, routing, DRC, LVS | no violation, no marker | pass | pass | sign-off `electrical`, `routing`, `drc`, `lvs` |
| power at the workload | reported | 229.3 mW | 229.2 mW (macros 176.6 mW, an estimate; standard cells 52.7 mW) | sign-off `power` |
| static IR drop | 3% (2% design target) | 1.47% (10.3 mV) | 1.47% | sign-off `ir` |
| equivalence, RTL match, crossings, structure | pass | pass (against the patched RTL) | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| hand-off views | equal to the committed views | 8 of 8 (`views/1.1`; LEF with `SYMMETRY X`) | 8 of 8 (`views/`) | sign-off `rebuilt` |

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
- The shift-mode repair still pads the chain heads and the hops between the
  txf and core trees with delay cells (917 in the shift-mode ECO of 1.0).
  Their share fits the budget (all hold buffers 2.92%), so the lockup latch
  at each chain head and a balanced `scan_clk` path were not built.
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
final` builds release 1.0 through the routed GDS and `make eco_final` the ECO
of release 1.1 on it; `make views` and `make eco_views` build the hand-off
views, and `make views_commit` and `make eco_views_commit` copy the text ones
to `views/` and `views/1.1`; `make signoff` builds both releases from a clean
checkout, runs both sign-off configurations and then the project's own checks
on each database (floorplan, clock tree, cells, scan flush); `make model` and
`make eco_model` run the Murphi models (outside CI). The project needs the
machine's `signoff` command, which is the sign-off (only its SIGNOFF PASS is
signed off), and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`.
