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

The design is **signed off**: `signoff run signoff/rx_deaggregator.toml`
gives SIGNOFF PASS on the routed build of commit `67ee83f`'s flow (30 checks
pass; frozen, antenna, levels and record not applicable), and the project's
own checks pass on the same database. `signoff/pending` is empty. The
figures below name the commit and run that made them.

**Release 1.0** is commit `49fdbb6` (tag `1.0`). On it, `signoff run
signoff/rx_deaggregator.toml --release` gives SIGNOFF PASS (31 checks pass,
the record among them: every figure within 2% of `runs/signoff.csv`), and
`make signoff` from a clean checkout (of `b3b84a0`, whose files differ from
`49fdbb6` only in documents and the picture scripts) rebuilds the same layout
(the DEF is identical), passes the whole sign-off (SIGNOFF PASS, 31 checks)
and the project's own checks. The
release note, with the hand-off views and how each is rebuilt, is
`doc/release.rst`.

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

## RTL freeze

The RTL was frozen at commit `2fba881` with a die of 216.00 x 317.52 um
(`die_area_um2` 68,584, goal at most 69,000) and a core of 207.36 x 308.88
um. Two changes followed, each with its reason in its commit: the grant
allocator caps the grants of idle sources (`77a8a81`, a defect that let idle
sources starve a busy one), and the issue-port registers hold complements
(`7fd7506`, from the sign-off timing report of the issue outputs). The RTL is
unchanged since `7fd7506` apart from simulation-only checks; the outline is
unchanged.

## Targets and results

Layout figures come from `make final` at commit `67ee83f` (flow and RTL;
later commits add views, records and documents) and the sign-off run on that
build, `signoff run signoff/rx_deaggregator.toml -j 8 --record`, whose
figures are in `runs/signoff.csv` (commit `b3b84a0`). The project's own checks
ran on the same database. The records are `runs/clock_tree.rst` (the
designed tree), `runs/closure.rst` (the builds and their misses),
`runs/offset_hold.rst` and `runs/paths/` (the ten worst paths of each mode
and corner).

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass | `signoff run --record` |
| lane rate, workload (`beat_rate_pct`) | at least 95 | 96.75 | sign-off `bench`, `test=workload` |
| lane rate, single source | at least 95 (specification) | 96.88 | sign-off `bench`, `test=workload` |
| request head behind a posted stream | within 64 offer loads, rate at least 95 | asserted; 96.78 | sign-off `bench`, `then=posted_stream` |
| busy source beside seven idle ones | at least 0.35 reads a cycle | 0.48 | sign-off `bench`, `then=idle_grants` |
| bench runs | all pass, RTL and netlists | 12 of 12; gate-level runs pass | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 100% lines, 99.41% branches | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 96.7% / 90% (3 survivors, below) | sign-off `mutants` |
| planted faults | each caught | 14 of 14 | sign-off `faults` |
| synthesized cells | 96,000 ceiling, 48,000 planned | 45,369 logic cells (`STARTS_PER_BEAT` 4) | sign-off `size` |
| setup WNS, func, SS / TT / FF | 0 | +13.7 / +81.0 / +113.5 ps | sign-off `slack` |
| hold WNS, func, SS / TT / FF | 0 | +24.3 / +16.2 / +3.0 ps | sign-off `slack` |
| setup / hold WNS, shift, SS | 0 | +226.6 / +29.7 ps (hold +10.1 ps at FF) | sign-off `slack` |
| clock tree, port registers, clock slew | sign-off `clocks` | pass; clock slew 33.0 ps; issue registers listed as an offset | sign-off `clocks` |
| insertion delay at SS | 350 ps at every sink | 332.0 ps (core_clk), 176.8 ps (txf_clk) | `make check_clock_tree` |
| skew at SS, sinks without offset | 80 ps | 32.2 ps (core_clk), 11.1 ps (txf_clk) | `make check_clock_tree` |
| skew schedule at SS | each group within 15 ps of plan | macros -54.9 ps (plan -50), issue registers -120.6 ps (plan -120) | `make check_clock_tree` |
| hold buffers | under 10% of standard-cell area | 2.94% (4,407 cells, 299.3 of 10,173.3 um2) | `make check_cells` |
| SLVT share | at most 28% | 16.84% of 59,656 standard cells | `make check_cells` |
| starting utilization | 52% | 52.5% at scan stitching (54.4% routed) | `make check_floorplan`, sign-off `placement` |
| outline | about 3:2, long edges west and east; die at most 69,000 um2 | core 207.36 x 308.88 um, die 216.00 x 317.52 um (68,584 um2) | `make check_floorplan`, sign-off `goals` |
| pins, macros, chains, layers (floorplan) | as specified | pass | `make check_floorplan` |
| scan chains | 16, every chain shifts | 16 of 16 on the routed netlist | `make scan_flush` |
| electrical (slew, capacitance, port buffers) | no violation | pass | sign-off `electrical` |
| routing on M1 to M7, DRC, LVS | no marker | 0 router markers; DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| power at the workload | reported | 229.2 mW: macros 176.6 mW (their Liberty power and the stated 92.5 mW, an estimate), standard cells 52.7 mW (sequential 20.0, combinational 17.2, clock network 15.5) | sign-off `power` |
| static IR drop | 3% (2% design target) | 1.47% (10.3 mV) | sign-off `ir` |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| hand-off views | equal to the committed `views/` | 8 of 8 | sign-off `rebuilt` |

The cell count stays near 46,000 at synthesis: `STARTS_PER_BEAT` at 3 and 2
gave 51,136 and 51,026 cells, since the descriptor FIFO that they need
outweighs the descriptor lanes they save. The routed block holds 59,656
standard cells (without taps and fillers) and 23 macros. The function is not
cut to reach a size.

## Open

- Mutants that survive the sign-off run: the realigner's tail-lane append
  (`issue_realigner.sv:172`), the register port's capture enable
  (`register_port.sv:91`) and the release engine's second descriptor read
  enable (`release_engine.sv:535`). No bench run that keeps to the interface
  has caught them. The append takes lane 1 from the second TLP only when the
  newest row holds fewer than two lanes, which a model checker showed
  unreachable on the realigner alone for TLPs of 1 to 63 units. The capture
  differs only when the controller changes its data before `reg_acknowledge`
  rises, which the interface forbids. The extra descriptor read changes only
  the unused second entry of a one-TLP release, which the ordering queues
  store but never read (an argument from the code, not a proof). None is
  kept, because a keep entry takes its whole module out of the draw.
- Review rows 8, 9, 11 and 12 have no planted fault, since only a layout
  rebuild would show theirs; R4's fault (an asynchronous reset into the
  setup window) passes every bench run, and the "too kind" half of row 10 is
  not caught (`doc/design_review.rst`).
- Hold at FF keeps +3.0 ps in the functional mode, thinner than the 10 ps the
  routed repair aims at, because sign-off's extraction differs from the
  flow's. The scan hops within the issue group sit at 12.0 ps by the flow's
  own timing (`runs/offset_hold.rst`).
- The shift-mode repair still pads the chain heads and the hops between the
  txf and core trees with delay cells (917 in the shift-mode ECO). Their
  share fits the budget (all hold buffers 2.94%), so the lockup latch at each
  chain head and a balanced `scan_clk` path were not built.
- Sources now start idle, with 4 grants of each class, so the four-starts
  run's input figure fell from 87.7% to 76.8% (`runs/signoff.csv`). The
  Murphi models leave the idle cap out (`doc/protocol_models.rst`).
- The SRAM and register-file models are abstract: their timing views are
  typical only and their power is the Liberty figure plus the stated one, so
  paths through them, the power and the IR drop are estimates.
- The LEF abstract declares no symmetry, which a top that mirrors the second
  copy would want (`doc/integration.rst`).

## Use

`make ci` runs the landing checks; `make final` builds through the routed GDS;
`make views` builds the hand-off views and `make views_commit` copies the
text ones to `views/`; `make signoff` builds from a clean checkout to the GDS
and the views, runs the whole sign-off and then the project's own checks
(floorplan, clock tree, cells, scan flush); `make model` runs the Murphi
models (outside CI). The project needs the machine's `signoff` command, which
is the sign-off (only its SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`.
