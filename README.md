# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7 at 1.0 GHz. The RTL is frozen at commit
ecf9401. The tile is signed off, and the cluster's whole sign-off run on its routed top (run C22) ends
SIGNOFF PASS (29 checks); the weaknesses that remain are listed under Status.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster (run C22) with its signal and clock wires: the L-shaped top with its north-east ninth notched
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
| cluster sign-off | SIGNOFF PASS | **PASS**, all 29 checks | sign-off `cluster-full6` on C22, ab4a271 |
| core clock, cluster | 1.0 GHz at SS | setup slack +19.0 ps in every mode | cluster-full6 |
| hold, cluster | ≥ 0 at SS and FF | +8.4 ps at FF in every mode | cluster-full6 |
| flat timing, both levels | met, every mode, SS and FF | setup +18.9 ps (SS), hold +8.4 ps (FF) | `make flat-timing`, C22 with T6 |
| capture hold | ≥ 0, both corners | +8.4 ps at FF, crossing paths +74.3 ps | `make capture-hold`, C22 |
| routing | no overflow, no marker | no overflow, no marker of the top's own; routing check passes | C22, cluster-full6 |
| tile utilization | 54% | 54.3% of the core (cells, taps and macros) | T6 |
| channel widths | ≤ 12 µm | 9.936 to 11.88 µm | `make cluster-check`, C19 to C22 (same floorplan) |
| static IR drop, tile share | ≤ 1.0% | 0.47% | T6 |
| static IR drop, cluster share | ≤ 2.0%, 3% with the tile | 1.71% (VDD), 1.40% (VSS) with 16 µm bump pads; with the tile 2.18% and 1.84% (`make ir-sum`) | cluster-full6, T6 |
| step time at four columns | ≤ 9,000 cycles | 8,217 | bench workload run, T6 and cluster-full3 |
| March C- on 80 macros | ≤ 12,000 cycles | 2,728 | cluster bench mbist run |
| read address to array edge | ≤ 5 cycles | 5 | `make tile-targets` on the routed tile |
| operand port to farthest bank write | ≤ 6 cycles | 5 (top 2, tile 3) | `make tile-targets` |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | tile 6, longest 977; top 4, longest 1,569; all 52 shift (`make cluster-scan`) | C22, T6 |
| SLVT share | ≤ 32% of cells | tile 0%, top 0% | `make tile-targets` |
| macro input setup slack | ≥ 50 ps at SS, collars in | tile 358 ps | `make tile-targets` |
| DRC, LVS | clean | tile clean; cluster clean (DRC on the deck's 627 windows of 3,132) | T6, cluster-full6 |
| coverage | 90% lines and branches | tile 100% / 99.5%; cluster 98.8% / 97.2% | T6; cluster-full6 |
| mutants | 85% and 70% caught | tile 96.7% / 100%; cluster 96.7% / 100% (all / control) | tile.mutants; cluster.mutants |
| cells | tile about 27,000 (at most 54,000), top about 12,000 (at most 24,000) | tile 25,060 synthesized, top 15,103 | size check, runs tile.goals and cluster.goals on T6 and C22 |
| die area | tile ≤ 25,480 µm², cluster ≤ 303,824 µm² (bounding box of the L) | 25,479.8 µm², 303,823.4 µm² | goals check, runs tile.goals and cluster.goals |

## Building and checking

The project needs, installed: the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions. Everything that names those
four tools stands in `tools/`.

    make ci             # the landing checks, as CI runs them (about 35 minutes)
    make tile-final     # the tile from RTL to GDS
    make cluster        # the top through placement, with the tile's views
    make cluster-final  # the top to GDS, with its two ECO rounds, merged with the tile's GDS
    make cluster-handoff  # the cluster's abstract and a Liberty view for each corner, for the die
    make signoff        # both levels to GDS, both whole sign-off runs and the project's own checks

`make ci` runs the functional sign-off of both levels (bench, coverage, and mutants on one core: at more cores the
sign-off command can start a bench run's script while another of its threads still holds the file open, and
the run then stops with "Text file busy", as CI did once on commit b9407f7), the self-test of the bump sources'
generator, the tile through placement
with its floorplan, scan and stage checks, the equivalence of the placed tile and the synthesized top with the
RTL, and the early sign-off of both levels. `make signoff` adds, after both sign-off runs, the project's own
checks with their self-tests: scan shift through the 52 chains (`tile-scan`, `cluster-scan`), the march on the
routed netlists (`tile-march`, `cluster-march`), the four-state reset check (`reset-check`), the tile's targets
(`tile-targets`), flat timing of both levels (`flat-timing`), the capture hold check (`capture-hold`), the
levels' IR drop sum (`ir-sum`) and the cluster's views for the die with their abstract's self-test
(`cluster-handoff`). The top's target check on its placement is `make cluster-check`.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Status

The tile is signed off: its whole sign-off run (T6) ends SIGNOFF PASS on the GDS that the top merges, and its
own checks (`make tile-scan tile-march tile-targets reset-check`) pass.

The cluster is signed off: its whole sign-off run `cluster-full6` on run C22 (commit ab4a271) ends SIGNOFF PASS
with all 29 checks passing, DRC, LVS, levels, slack, electrical, IR drop, clocks, crossings, coverage and
mutants among them (excerpt in `runs/excerpts/cluster_signoff.txt`). Run C19's two misses were met by changes
that `runs/cluster_supply_and_slew.rst` traces:

- IR drop: sign-off draws each tile's current on the tile's vertical centre line, so each supply now has an M7
  strap there; the M8 and M9 mesh has a 2 µm strap of each supply every 6.43 µm; and each bump is taken as a
  round pad 16 µm across on its site, which feeds the crossings of its supply that it covers. 1.71% on VDD and
  1.40% on VSS, 2.18% and 1.84% with the tile (`make ir-sum`). With one 2 µm source point a bump the same grid
  dropped 2.23% and 2.20% (experiment E3), over the share: **the die's bumps must have pads of at least 16 µm**
  on these sites (`doc/integration.rst`).
- Slew and setup: sign-off's extraction puts a straight wire's load at its ends, and the flow's spreads it, so
  long M7 runs over the tiles read up to 37% more slew in sign-off. A second ECO round works on an extraction of
  sign-off's kind made by OpenROAD: nets within 15% of the slew limit get a free track on each side on M7, and
  setup (−30.5 ps to +20.4 ps on that extraction) and then hold at the ends under 5 ps (+1.7 ps to +8.4 ps,
  one buffer) are repaired there (run C22).

`make flat-timing`, `make capture-hold`, `make cluster-scan`, `make cluster-march` and `make ir-sum` pass on run
C22, each with its self-test failing on a bad input (excerpts in `runs/excerpts/`). The cluster's views for the
die are written by `make cluster-handoff`: an abstract with the notch left open for the router stop, and a
Liberty view for each corner, each in a session of its own. `signoff/pending` is empty.

Weaknesses that stay listed:

- The IR figure holds for 16 µm bump pads, an assumption on the die's bump plan that the plan does not state.
- Sign-off does not judge 687,998 DRC markers in 17 rules that stock blocks break too, and its DRC ran on 627 of
  the die's 3,132 windows.
- The sign-off command's mutant check can stop with "Text file busy" at more than one core (seen once in CI on
  b9407f7); CI runs it on one core. The whole run `make signoff` still runs it at four cores.
- The cluster's Liberty views leave out the constraints' path exceptions with `-through` or `-to` (the model
  writer's own warning), so the paths that those exceptions cover read as single-cycle paths in them.

Mutants that survive the benches (partial runs `tile.mutants` and `cluster.mutants`, 29 of 30 and 20 of 20
caught at each level; `runs/mutants.rst` names the runs that caught the others):

- tile: the array clock gate's test enable inverted. It moves only the idle edges of the array clock. A closed
  gate stalls the whole array at once, after the last product of a block has drained, so no output differs in
  func or capture mode (run `capture`). It shows on the gate's output and in the netlist's scan shift, and the
  sign-off bench may not reach inside the design.
- cluster: the MBIST controller's done flag of tile 1 inverted. The controller then counts tile 1 as finished
  from the first cycle it waits, which would matter only if tile 1 finished after another tile. Every tile gets
  each march element in the same cycle and runs it for the same count, so no input the specification allows
  shows it (runs `mbist` and `mbist_fault`).
