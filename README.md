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

The design is **not signed off**. It runs from RTL to a routed GDS, and the
whole `signoff run` has been made on it in both modes at every corner; its
misses are listed below and in `signoff/pending`.

![Routed layout](doc/images/routed.png)

The routed design (`doc/images/routed.png`, drawn by `scripts/layout_picture.tcl`
from `build/flow/final/rx_deaggregator.def`): three rows of SRAM slice pairs
facing their pin channels, the register files in the north band, the issue
bus on the east edge and the frame input on the west.

## RTL freeze

The RTL is frozen at commit `2fba881` (unchanged since), with a die of
216.00 x 317.52 um (`die_area_um2` 68,584) and a core of 207.36 x 308.88 um.
From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Targets and results

Layout figures come from `make final` at commit `6595b52` and the sign-off
run on that build (`signoff run signoff/rx_deaggregator.toml -j 4 --record`); the
project's own checks ran on the same database. The records are
`runs/first_full_pass.rst` (first pass and its failures), `runs/closure.rst`
(the builds that followed) and `runs/clock_tree.rst`.

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, slack open on one output by 3.3 ps | `signoff run --record` |
| lane rate, workload (`beat_rate_pct`) | at least 95 | 96.75 | sign-off `bench`, `test=workload` |
| lane rate, single source | at least 95 (specification) | 96.88 | sign-off `bench`, `test=workload` |
| bench runs | all pass, RTL and netlists | 12 of 12; gate-level runs pass | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 100% lines, 99.18% branches | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 93.3% / 80% (6 survivors listed below) | sign-off `mutants` |
| synthesized cells | 96,000 ceiling, 48,000 planned | 46,839 logic cells (`STARTS_PER_BEAT` 4) | sign-off `size` |
| setup WNS, func, SS / TT / FF | 0 | -3.3 ps (one issue output) / +74.4 ps / +114.7 ps | sign-off `slack` |
| hold WNS, func, SS / TT / FF | 0 | +27.1 / +17.7 / +12.0 ps | sign-off `slack` |
| setup / hold WNS, shift, SS | 0 | +23.4 / +27.1 ps | sign-off `slack` |
| clock tree, port registers, clock slew | sign-off `clocks` | pass; clock slew 28.2 ps; issue registers listed as an offset | sign-off `clocks` |
| insertion delay at SS | 350 ps at every sink | 376.6 ps (core_clk), 120.3 ps (txf_clk): **miss** | `make check_clock_tree` |
| skew at SS, sinks without offset | 80 ps | 30.6 ps (core_clk), 2.7 ps (txf_clk) | `make check_clock_tree` |
| skew schedule at SS | each group within 15 ps of plan | macros -49.2 ps (plan -50), issue registers -142.2 ps (plan -150) | `make check_clock_tree` |
| hold buffers | under 10% of standard-cell area | 9.24% (14,106 cells, 958 of 10,364 um2) | `make check_cells` |
| SLVT share | at most 28% | 13.1% of 69,976 standard cells | `make check_cells` |
| starting utilization | 52% | 52.3% (54.7% routed) | `make check_floorplan`, sign-off `placement` |
| outline | about 3:2, long edges west and east | core 207.36 x 308.88 um, die 216.00 x 317.52 um | `make check_floorplan` |
| pins, macros, chains, layers (floorplan) | as specified | pass | `make check_floorplan` |
| scan chains | 16, every chain shifts | 16 of 16 on the routed netlist | `make scan_flush` |
| electrical (slew, capacitance, port buffers) | no violation | pass | sign-off `electrical` |
| routing on M1 to M7, DRC, LVS | no marker | 0 router markers; DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| power at the workload | reported | 223.5 mW (176.6 mW of it the macros' stated power, an estimate) | sign-off `power` |
| static IR drop | 3% (2% design target) | 1.32% (9.25 mV) | sign-off `ir` |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |

The cell count stays near 47,000 at synthesis: `STARTS_PER_BEAT` at 3 and 2
gave 51,136 and 51,026 cells, since the descriptor FIFO that they need
outweighs the descriptor lanes they save. The routed block holds 66,420
standard cells (without 13,247 taps and the fillers) and 23 macros. The
function is not cut to reach a size.

## Open

- The issue outputs miss by 3.3 ps at SS on one endpoint (`issue_data[702]`).
  The issue registers hang on a tap at the clock mux and get their clock at
  203 to 222 ps, and QN, one inverter and the port buffer take about 107 ps
  against 320 ps; routed repair finds nothing more to size
  (`runs/closure.rst`).
- Insertion delay is 376.6 ps against 350 ps: the tree is balanced against 80
  clock gates of 84 to 128 registers each, and pads the ungated registers to
  match (`runs/clock_tree.rst`).
- `runs/signoff.csv` holds the main figures of this build's sign-off run,
  written by `signoff run --record`; later builds are held to them.
- Mutants that survive and still want a better test: the ack FIFO's read
  pointer (`synchronizer.sv:14`, bit 1 stuck), the realigner's tail-lane
  count and second-TLP merge, the register port's address capture, and the
  release engine's second descriptor read enable.
- The protocol models leave open rules listed in `doc/protocol_models.rst`,
  among them an eligible read that a steady posted stream can hold back.
- The SRAM and register-file models are abstract: their timing views are
  typical only and their power is the stated figure, so paths through them,
  the power and the IR drop are estimates.

## Use

`make ci` runs the landing checks; `make final` builds through the routed GDS;
`make signoff` builds from a clean checkout, runs the whole sign-off and then
the project's own checks (floorplan, clock tree, cells, scan flush); `make
model` runs the Murphi models (outside CI). The machine's
`signoff` command is the sign-off; only its SIGNOFF PASS is signed off. The
tools behind each step, and their versions, are in `tools/README.rst`.
