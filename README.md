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

The design is **not signed off**: the layout ends at detailed placement.

![Placed layout](doc/images/placed.png)

The placed design (`doc/images/placed.png`, drawn by `scripts/layout_picture.tcl`
from `build/flow/5_detail_place.def`): SRAM slice pairs in three rows facing
their pin channels, register files in the north band, and the supply straps.

## Targets and results

Figures come from commit `2fba881` (RTL) with the flow and bench of this
commit; each names the run that made it.

| target | limit | result | run |
|---|---|---|---|
| lane rate, workload (`beat_rate_pct`) | at least 95 | 96.75 | bench `test=workload` |
| lane rate, single source | at least 95 (specification) | 96.88 | bench `test=workload` |
| bench runs | all pass | 12 of 12 | `make bench` |
| coverage, lines and branches | 90% | pass | `make bench` |
| mutants, all / control | 26 of 30 / 14 of 20 | pass (6 survivors listed below) | `make bench` |
| synthesized cells | 96,000 ceiling, 48,000 planned | 46,951 (`STARTS_PER_BEAT` 4) | `runs/first_synthesis.rst` |
| SLVT share | at most 28% | 12.3% synthesized, 9.0% placed | `runs/first_synthesis.rst`, `runs/placement.rst` |
| setup WNS at SS, placed, ideal clocks | about -50 ps or better | +45.9 ps (TNS 0) | `runs/placement.rst` |
| hold at SS, placed | 0 | +13.3 ps | `runs/placement.rst` |
| starting utilization | 52% | 52.3% | `runs/outline.rst` |
| outline | about 3:2, long edges west and east | core 207.36 x 308.88 um, die 216.00 x 317.52 um | `runs/outline.rst` |
| static IR drop | 3% (2% design target) | 0.51%, an estimate at placement | `runs/power_grid.rst` |
| equivalence with the RTL | proved | synthesized and stitched netlists equivalent | `runs/equivalence.rst` |
| constraints, early sign-off | pass | PARTIAL with lock, placement, sdc, constrained, exceptions passing | `make signoff_early` |
| insertion, skew, schedule, hold buffers, routing, DRC, LVS | see the specification | not built yet | |

`STARTS_PER_BEAT` stays at 4: synthesis at 3 and 2 gave 51,136 and 51,026
cells, since the descriptor FIFO that they need outweighs the descriptor
lanes they save. The placed design has 53,732 standard cells without taps,
above the planned 48,000; the function is not cut to reach a size.

## Open

- Clock trees, the skew schedule, timing repair at both corners, routing,
  GDS and the whole `signoff run` are not built (`signoff/pending`).
- The worst path before repair is the core reset to the 1,024 issue data
  registers (626 ps of wire); a local reset register in the realigner is the
  planned fix.
- Mutants that survive and still want a better test: the ack FIFO's read
  pointer (`synchronizer.sv:14`, bit 1 stuck), the realigner's tail-lane
  count and second-TLP merge, the register port's address capture, and the
  release engine's second descriptor read enable.
- The protocol models leave open rules listed in `doc/protocol_models.rst`,
  among them an eligible read that a steady posted stream can hold back.

## Use

`make ci` runs the landing checks; `make place` builds through detailed
placement; `make model` runs the Murphi models (outside CI). The machine's
`signoff` command is the sign-off; only its SIGNOFF PASS is signed off. The
tools behind each step, and their versions, are in `tools/README.rst`.
