# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7 at 1.0 GHz. The RTL is frozen at commit
ecf9401. The tile is signed off; the cluster is routed clean but **not signed off**: the open items are listed
below and in `signoff/pending`.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster (run C19) with its signal and clock wires: the L-shaped top with its north-east ninth notched
out for the NoC router stop, and the eight tiles in a 3×3 grid without that cell. The operand and result ports
stand on the notch's two inner edges, APB and test ports on the south edge. Over each tile the top has only M7,
where the operand broadcast comes down and each tile's result word climbs to its column head in a span of its
own. A picture of the routed tile is `doc/images/tile_routed.png`.

## Targets and results

Each figure names its run in `runs/runs.rst` and the commit it was made at. SS is 0.63 V and 100 °C, with 5%
OCV and 30 ps of setup uncertainty; hold is also timed at FF with 8 ps.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, all 28 checks | sign-off `tile` (T6) on the tile GDS that the top merges, 52ffcce |
| core clock, tile | 1.0 GHz at SS | setup slack +52.8 ps in every mode | T6 |
| hold, tile | ≥ 0 at SS and FF | +10.0 ps at FF in every mode | T6 |
| cluster sign-off | SIGNOFF PASS | **not met**: 27 checks pass, slew (2 pins) and IR drop fail, see Status | sign-off `cluster-full4` on C19, fe80446 |
| core clock, cluster | 1.0 GHz at SS | setup slack +18.2 ps in every mode | cluster-full4 |
| hold, cluster | ≥ 0 at SS and FF | +7.0 ps in every mode | cluster-full4 |
| flat timing, both levels | met, every mode, SS and FF | setup +18.5 ps (SS), hold +7.0 ps (FF) | `make flat-timing`, C19 with T6 |
| capture hold | ≥ 0, both corners | +7.0 ps at FF, crossing paths +14.4 ps | `make capture-hold`, C19 |
| routing | no overflow, no marker | no overflow, no marker of the top's own; routing check passes | C19, cluster-full4 |
| tile utilization | 54% | 54.3% of the core (cells, taps and macros) | T6 |
| channel widths | ≤ 12 µm | 9.936 to 11.88 µm | `make cluster-check`, C19 |
| static IR drop, tile share | ≤ 1.0% | 0.47% | T6 |
| static IR drop, cluster share | ≤ 2.0%, 3% with the tile | **3.59% (VDD), 3.53% (VSS)**; with the tile **4.06% and 3.98%** (`make ir-sum`) | cluster-full4, T6 |
| step time at four columns | ≤ 9,000 cycles | 8,217 | bench workload run, T6 and cluster-full3 |
| March C- on 80 macros | ≤ 12,000 cycles | 2,728 | cluster bench mbist run |
| read address to array edge | ≤ 5 cycles | 5 | `make tile-targets` on the routed tile |
| operand port to farthest bank write | ≤ 6 cycles | 5 (top 2, tile 3) | `make tile-targets` |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | tile 6, longest 977; top 4, longest 1,569; all 52 shift (`make cluster-scan`) | C19, T6 |
| SLVT share | ≤ 32% of cells | tile 0%, top 0% | `make tile-targets` |
| macro input setup slack | ≥ 50 ps at SS, collars in | tile 358 ps | `make tile-targets` |
| DRC, LVS | clean | tile clean; cluster clean (DRC on the deck's 627 windows of 3,132) | T6, cluster-full4 |
| coverage | 90% lines and branches | tile 100% / 99.5%; cluster 98.8% / 97.2% | T6; cluster-full4 |
| mutants | 85% and 70% caught | tile 93.3% / 95%; cluster 93.3% / 100% (all / control) | T6; cluster-full4 |
| cells | tile about 27,000, top about 12,000 | tile 25,060 synthesized, top 15,103 | T6, cluster-full4 |

## Building and checking

The project needs, installed: the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions. Everything that names those
four tools stands in `tools/`.

    make ci             # the landing checks, as CI runs them (about 35 minutes)
    make tile-final     # the tile from RTL to GDS
    make cluster        # the top through placement, with the tile's views
    make cluster-final  # the top to GDS, with its ECO round, merged with the tile's GDS
    make signoff        # both levels to GDS, both whole sign-off runs and the project's own checks

`make ci` runs the functional sign-off of both levels (bench, coverage, and mutants on one core: at more cores the
sign-off command can start a bench run's script while another of its threads still holds the file open, and
the run then stops with "Text file busy", as CI did once on commit b9407f7), the self-test of the bump sources'
generator, the tile through placement
with its floorplan, scan and stage checks, the equivalence of the placed tile and the synthesized top with the
RTL, and the early sign-off of both levels. `make signoff` adds, after both sign-off runs, the project's own
checks with their self-tests: scan shift through the 52 chains (`tile-scan`, `cluster-scan`), the march on the
routed netlists (`tile-march`, `cluster-march`), the four-state reset check (`reset-check`), the tile's targets
(`tile-targets`), flat timing of both levels (`flat-timing`), the capture hold check (`capture-hold`) and the
levels' IR drop sum (`ir-sum`). The top's target check on its placement is `make cluster-check`.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Status

The tile is signed off: its whole sign-off run (T6) ends SIGNOFF PASS on the GDS that the top merges, and its
own checks (`make tile-scan tile-march tile-targets reset-check`) pass.

The cluster reaches GDS with no global-route overflow and no routing marker of its own (run C19, after one ECO
round on the routed database). Its whole sign-off run `cluster-full4` passes 27 checks, DRC, LVS, levels,
slack, clocks, crossings, coverage and mutants among them, and fails two (excerpt in
`runs/excerpts/cluster_signoff.txt`):

- electrical: 2 pins over the slew limit at SS (worst 0.355 ns against 0.32 ns), on long M7 wires over the tiles,
  where sign-off reads 30 to 40% more slew than the flow's extraction.
- IR drop: 3.59% on VDD and 3.53% on VSS against the cluster's 2.0%, with each tile at the 89.6 mW of its own
  sign-off run. The first mesh of 1.6 µm straps every 45 µm dropped 7.07% and 7.36% (run C17, sign-off run
  `cluster-full3`); the mesh now has 2 µm straps every 9 µm, the widest the layers take. The M7 straps over the
  tiles, their vias and the bump model are left to look at.

`make flat-timing`, `make capture-hold`, `make cluster-scan` and `make cluster-march` pass on run C19, each
with its self-test failing on a bad input. `make ir-sum` fails: the levels' drops add to 4.06% on VDD and 3.98%
on VSS against 3%.
Every open item stands in `signoff/pending` with its figure.

Mutants that survive the benches:

- tile: an exponent register bit inverted at its output (the exponent clock gate ticks twice on every exponent
  load, so the inversion cancels; no input the specification allows shows it), the array clock gate's test
  enable inverted (it only wastes power), and a lost reset on a writeback valid bit (its stale write lands in
  C, which the specification leaves unknown after a reset).
- cluster: the MBIST controller's done flag of tile 1 inverted (all tiles get each march element in the same
  cycle and finish it after the same count, so the early flag never changes when the controller moves on), and
  the test clock mux select stuck at 1 (it differs only with `test_mode` at 1 and `pclk` high, where the
  specification has only scan shift and capture, and the scan bench holds `pclk` low).
