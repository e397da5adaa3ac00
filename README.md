# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7 at 1.0 GHz. The RTL is frozen at commit
ecf9401.

**Release 1.0 is commit 7e14cf6** (tag `v1.0`). One `make signoff` from a clean clone of that commit (run R2,
58 minutes) rebuilt both levels to GDS, ECO rounds included, and both whole sign-off runs end SIGNOFF PASS with
the release bars (tile 29 checks, cluster 30), with every check of the project's own passing
(`runs/release_1_0.rst`). What stays open is listed under Status.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster of the release run R2 with its signal and clock wires: the L-shaped top with its north-east
ninth notched out for the NoC router stop, and the eight tiles in a 3×3 grid without that cell. The operand and
result ports stand on the notch's two inner edges, APB and test ports on the south edge. Over each tile the top
has only M7, where the operand broadcast comes down and each tile's result word climbs to its column head in a
span of its own. A picture of the routed tile is `doc/images/tile_routed.png`.

## Targets and results

Each figure names its run in `runs/runs.rst` and the commit it was made at. Run R2 is the release run at
7e14cf6; its layouts are byte-identical to those of runs T6 (tile) and C22 (top), whose records trace how they
were reached. SS is 0.63 V and 100 °C, with 5% OCV and 30 ps of setup uncertainty; hold is also timed at FF
with 8 ps.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, all 29 checks, release bars | R2, 7e14cf6 |
| core clock, tile | 1.0 GHz at SS | setup slack +52.8 ps in every mode | R2 |
| hold, tile | ≥ 0 at SS and FF | +10.0 ps at FF in every mode | R2 |
| cluster sign-off | SIGNOFF PASS | **PASS**, all 30 checks, release bars | R2, 7e14cf6 |
| core clock, cluster | 1.0 GHz at SS | setup slack +19.0 ps in every mode | R2 |
| hold, cluster | ≥ 0 at SS and FF | +8.4 ps at FF in every mode | R2 |
| flat timing, both levels | met, every mode, SS and FF | setup +18.9 ps (SS), hold +8.4 ps (FF) | `make flat-timing`, R2 |
| capture hold | ≥ 0, both corners | +8.4 ps at FF, crossing paths +74.3 ps | `make capture-hold`, R2 |
| routing | no overflow, no marker | no overflow, no marker of the top's own; routing check passes | C22, R2 |
| tile utilization | 54% | 54.3% of the core (cells, taps and macros) | R2 |
| channel widths | ≤ 12 µm | 9.936 to 11.88 µm | `make cluster-check`, C19 to C22 (same floorplan) |
| static IR drop, tile share | ≤ 1.0% | 0.47% | R2 |
| static IR drop, cluster share | ≤ 2.0%, 3% with the tile | 1.71% (VDD), 1.40% (VSS) with 16 µm bump pads; with the tile 2.18% and 1.84% (`make ir-sum`) | R2 |
| step time at four columns | ≤ 9,000 cycles | 8,217 | bench workload run, R2 |
| March C- on 80 macros | ≤ 12,000 cycles | 2,728 | cluster bench mbist run, R2 |
| read address to array edge | ≤ 5 cycles | 5 | `make tile-targets`, R2 |
| operand port to farthest bank write | ≤ 6 cycles | 5 (top 2, tile 3) | `make tile-targets`, R2 |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | tile 6, longest 977; top 4, longest 1,569; all 52 shift (`make cluster-scan`) | R2 |
| SLVT share | ≤ 32% of cells | tile 0%, top 0% | `make tile-targets` |
| macro input setup slack | ≥ 50 ps at SS, collars in | tile 358 ps | `make tile-targets`, R2 |
| DRC, LVS | clean | clean at both levels; DRC on 52 of 256 and 627 of 3,132 windows, and clean on two more draws of each | R2; `runs/drc_draws.rst` |
| coverage | 90% lines and branches | tile 100% / 99.5%; cluster 98.8% / 97.2% | R2 |
| mutants | 85% and 70% caught | tile 96.7% / 100%; cluster 96.7% / 100% (all / control) | R2 |
| cells | tile about 27,000 (at most 54,000), top about 12,000 (at most 24,000) | tile 25,060 synthesized, top 15,103 | size check, R2 |
| die area | tile ≤ 25,480 µm², cluster ≤ 303,824 µm² (bounding box of the L) | 25,479.8 µm², 303,823.4 µm² | goals check, R2 |
| power | (estimate in the plan: 724 mW) | cluster 739.7 mW, tile 89.6 mW at the workload's activity | R2 |

## Building and checking

The project needs, installed: the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions. Everything that names those
four tools stands in `tools/`.

    make ci             # the landing checks, as CI runs them (about 25 minutes)
    make tile-final     # the tile from RTL to GDS
    make cluster        # the top through placement, with the tile's views
    make cluster-final  # the top to GDS, with its two ECO rounds, merged with the tile's GDS
    make signoff        # both levels to GDS, both whole sign-off runs, the project's own checks, the views
    make handoff        # the views for the chip team, in build/handoff/tile and build/handoff/cluster
    make clock-figures  # clock insertion delays of both levels at SS and FF

`make ci` runs the functional sign-off of both levels (bench, coverage, and mutants on one core: at more cores the
sign-off command can start a bench run's script while another of its threads still holds the file open, and
the run then stops with "Text file busy", as CI did once on commit b9407f7), the self-test of the bump sources'
generator, the tile through placement with its floorplan, scan and stage checks, the equivalence of the placed
tile and the synthesized top with the RTL, and the early sign-off of both levels. `make signoff` runs both whole
sign-off runs with the release bars (`--release`) and the project's own checks with their self-tests: scan shift
through the 52 chains (`tile-scan`, `cluster-scan`), the march on the routed netlists (`tile-march`,
`cluster-march`), the four-state reset check (`reset-check`), the tile's targets (`tile-targets`), flat timing
of both levels (`flat-timing`), the capture hold check (`capture-hold`), the levels' IR drop sum (`ir-sum`),
the clock figures (`clock-figures`), the cluster's views for the die (`cluster-handoff`) and every hand-off view
with its read-back (`handoff`). The top's target check on its placement is `make cluster-check`. `make handoff`
writes GDS, LEF, Liberty at SS, FF and TT, the final and supply-connected netlists, SPEF at SS and FF, SDC of
each mode (and the tile's budget SDC), the scan chain lists and a manifest for each level, and reads each view
back in OpenROAD and KLayout (`doc/integration.rst`).

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Status

Both levels are signed off. The release run R2 (`make signoff` from a clean clone of 7e14cf6) ends SIGNOFF PASS
at the tile (29 checks) and at the cluster (30 checks, DRC, LVS, levels, slack, electrical, IR drop, clocks,
crossings, gatesim, coverage and mutants among them) with the release bars, and every own check passes with its
self-test (excerpts in `runs/excerpts/release_*.txt`). `signoff/pending` is empty. Run C19's two misses were
met by changes that `runs/cluster_supply_and_slew.rst` traces:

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

The top's setup margin of 19.0 ps is read in `runs/cluster_setup_margin.rst`: on its worst path the clock
costs 92.1 ps net, most of it the launch of the `presetn` synchronizer through eight extra tree buffers, and
OCV 87.6 ps.

What stays open:

- CI takes about 24 minutes against an aim of 20 (24 min 27 s at 7e14cf6 beside other work, 23 min 24 s at
  1566cf7 alone, `runs/ci_time.rst`). The cluster's mutant check on one core is the whole of it, and more cores meet the
  command's race named above.
- The IR figure holds for 16 µm bump pads, an assumption on the die's bump plan that the plan does not state.
- Sign-off does not judge 687,998 DRC markers in 17 rules that stock blocks break too. Its DRC runs on a sample
  of windows: three draws clean at each level cover 104 of the tile's 256 windows and at least 1,195 of the
  cluster's 3,132 (`runs/drc_draws.rst`), and the rest are unchecked.
- The sign-off command's mutant check can stop with "Text file busy" at more than one core (seen once in CI on
  b9407f7); CI runs it on one core. `make signoff` runs it at four cores (tile) and ten (cluster), which passed
  in runs R1 and R2.
- The cluster's Liberty views leave out the constraints' path exceptions with `-through` or `-to` (the model
  writer's own warning), so the paths that those exceptions cover read as single-cycle paths in them.

Mutants that survive the benches (29 of 30 and 20 of 20 caught at each level in R2, as in the partial runs
`tile.mutants` and `cluster.mutants`; `runs/mutants.rst` names the runs that caught the others):

- tile: the array clock gate's test enable inverted. It moves only the idle edges of the array clock. A closed
  gate stalls the whole array at once, after the last product of a block has drained, so no output differs in
  func or capture mode (run `capture`). It shows on the gate's output and in the netlist's scan shift, and the
  sign-off bench may not reach inside the design.
- cluster: the MBIST controller's done flag of tile 1 inverted. The controller then counts tile 1 as finished
  from the first cycle it waits, which would matter only if tile 1 finished after another tile. Every tile gets
  each march element in the same cycle and runs it for the same count, so no input the specification allows
  shows it (runs `mbist` and `mbist_fault`).
