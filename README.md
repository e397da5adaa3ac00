# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7 at 1.0 GHz. The RTL is frozen at commit
ecf9401, and release 1.1 changes it only through the patch in `eco/`.

**Release 1.1 is commit b6dd1b6** (tag `v1.1`). Its operand port refuses lines during memory test, so that
the die's router stop may go on offering them while the march runs (ID version 0x02). It is an engineering
change on the routed top of release 1.0: the patches in `eco/` are applied to copies of the RTL, testbench and
model, and `make eco1-final` brings the 139 changed registers' cones into the routed top. One `make signoff`
from a clean clone (run R3, 56 minutes) rebuilt both levels of release 1.0, applied the change, and both
whole sign-off runs, of the tile and of the changed top, end SIGNOFF PASS with the release bars (29 and 31
checks), with every check of the project's own passing on the changed top (`runs/release_1_1.rst`).

**Release 1.0 is commit 7e14cf6** (tag `v1.0`) and still builds: `rtl/`, `tb/`, `model/` and the layout flow are
unchanged, and `make tile-final cluster-final` gave byte-identical DEFs in R3 (`runs/release_1_0.rst` records
its own release run R2). The tile is the same in both releases and keeps its sign-off.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster of the release run R2 with its signal and clock wires: the L-shaped top with its north-east
ninth notched out for the NoC router stop, and the eight tiles in a 3×3 grid without that cell. The operand and
result ports stand on the notch's two inner edges, APB and test ports on the south edge. Over each tile the top
has only M7, where the operand broadcast comes down and each tile's result word climbs to its column head in a
span of its own. Release 1.1 leaves this picture as it is apart from the change's cells, which
`doc/images/cluster_eco1_change.png` shows in red at the notch corner beside the router. A picture of the routed
tile is `doc/images/tile_routed.png`.

## Targets and results

Each figure names its run in `runs/runs.rst`. Run R3 is the release run of release 1.1 at b6dd1b6, and the
changed top's layout in it is byte-identical to that of trial run K17, whose whole sign-off run K18 gave the
same figures. The tile's figures are those of release 1.0, which R3 rebuilt byte for byte. SS is 0.63 V and
100 °C, with 5% OCV and 30 ps of setup uncertainty; hold is also timed at FF with 8 ps.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, all 29 checks, release bars | R3 |
| core clock, tile | 1.0 GHz at SS | setup slack +52.8 ps in every mode | R3 |
| hold, tile | ≥ 0 at SS and FF | +10.0 ps at FF in every mode | R3 |
| changed top's sign-off | SIGNOFF PASS | **PASS**, all 31 checks, release bars | R3 |
| core clock, cluster | 1.0 GHz at SS | setup slack +16.5 ps in every mode (release 1.0: +19.0) | R3 |
| hold, cluster | ≥ 0 at SS and FF | +6.7 ps at FF in every mode (release 1.0: +8.4) | R3 |
| flat timing, both levels | met, every mode, SS and FF | setup +16.4 ps (SS), hold +6.6 ps (FF) | `make eco1-flat-timing`, R3 |
| capture hold | ≥ 0, both corners | +6.8 ps at FF, crossing paths +74.3 ps | `make eco1-capture-hold`, R3 |
| equivalence of the change | the final top equal to the patched RTL's synthesis | eqcheck: equivalent, register by register; sign-off equiv and rtl pass | `make eco1-equiv`, R3 |
| frozen layout | placement, pins, outline, clock tree kept | kept; 784 cells added (at most 835), 556 removed (at most 642), 0 moved, 0 resized, 1,806 nets rerouted (at most 1,926) | frozen and goals checks, R3 |
| routing | no overflow, no marker | no marker of the top's own; routing check passes | R3 |
| tile utilization | 54% | 54.3% of the core (cells, taps and macros) | R3 |
| channel widths | ≤ 12 µm | 9.936 to 11.88 µm | `make cluster-check`, C19 to C22 (same floorplan) |
| static IR drop, tile share | ≤ 1.0% | 0.47% | R3 |
| static IR drop, cluster share | ≤ 2.0%, 3% with the tile | 1.71% (VDD), 1.40% (VSS) with 16 µm bump pads; with the tile 2.18% and 1.84% (`make eco1-ir-sum`) | R3 |
| step time at four columns | ≤ 9,000 cycles | 8,217 | bench workload run, R3 |
| March C- on 80 macros | ≤ 12,000 cycles | 2,729 (release 1.0: 2,728) | cluster bench mbist run, R3 |
| read address to array edge | ≤ 5 cycles | 5 | `make tile-targets`, R3 |
| operand port to farthest bank write | ≤ 6 cycles | 5 (top 2, tile 3) | `make tile-targets`, R3 |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | tile 6, longest 977; top 4, longest 1,569, as in release 1.0; all 52 shift | `make eco1-scan`, R3 |
| SLVT share | ≤ 32% of cells | tile 0%, top 0% | `make tile-targets` |
| macro input setup slack | ≥ 50 ps at SS, collars in | tile 358 ps | `make tile-targets`, R3 |
| DRC, LVS | clean | clean at both levels; DRC on 52 of 256 and 627 of 3,132 windows, and clean on one more draw of the changed top | R3; `runs/drc_draws.rst` |
| coverage | 90% lines and branches | tile 100% / 99.5%; cluster 98.8% / 97.2% on the patched RTL | R3 |
| mutants | 85% and 70% caught | tile 96.7% / 100%; cluster 96.7% / 100% on the patched RTL (all / control) | R3 |
| cells | tile about 27,000 (at most 54,000), top about 12,000 (at most 24,000) | tile 25,060 synthesized, top 15,142 | size check, R3 |
| die area | tile ≤ 25,480 µm², cluster ≤ 303,824 µm² (bounding box of the L) | 25,479.8 µm², 303,823.4 µm² | goals check, R3 |
| power | (estimate in the plan: 724 mW) | cluster 739.7 mW, tile 89.6 mW at the workload's activity | R3 |

## Building and checking

The project needs, installed: the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions. Everything that names those
four tools stands in `tools/`.

    make ci             # the landing checks, as CI runs them (about 25 minutes)
    make tile-final     # the tile from RTL to GDS
    make cluster        # the top through placement, with the tile's views
    make cluster-final  # release 1.0's top to GDS, with its two ECO rounds, merged with the tile's GDS
    make eco1-final     # release 1.1: the change on release 1.0's routed top, to GDS
    make signoff        # both levels, the change, both whole sign-off runs, the own checks, the views
    make handoff        # the views of release 1.1 for the chip team, in build/handoff/tile and build/handoff/cluster
    make handoff-1.0    # the views of release 1.0's top, in build/handoff_1.0
    make clock-figures  # clock insertion delays of both levels at SS and FF

`make ci` runs the functional sign-off of both levels and of release 1.1's patched top (`eco1-function`) with
the patched bench's self-test on the release RTL (`eco1-bench-selftest`), the mutant checks on one core (at more
cores the sign-off command can start a bench run's script while another of its threads still holds the file
open, and the run then stops with "Text file busy", as CI did once on commit b9407f7), the self-test of the bump
sources' generator, the tile through placement with its floorplan, scan and stage checks, the equivalence of the
placed tile and the synthesized top with the RTL, and the early sign-off of both levels. `make signoff` rebuilds
release 1.0's layouts, applies the change and proves it (`eco1-equiv` and its self-test), runs the tile's and the
changed top's whole sign-off runs with the release bars (`--release`), and the project's own checks with their
self-tests: scan shift through the 52 chains (`tile-scan`, `eco1-scan`), the march on the routed netlists
(`tile-march`, `eco1-march`), the four-state reset check on the patched RTL (`eco1-reset-check`), the tile's
targets (`tile-targets`), flat timing of both levels (`eco1-flat-timing`), the capture hold check
(`eco1-capture-hold`), the levels' IR drop sum (`eco1-ir-sum`), the clock figures (`eco1-clock-figures`), the
changed top's views for the die (`eco1-cluster-handoff`) and every hand-off view with its read-back (`handoff`).
Release 1.0's top is not signed off again in that run: it is the layout that the change starts from, rebuilt
byte for byte, and its own whole sign-off (`make cluster-signoff`, run R2) stands for it. The top's target check
on its placement is `make cluster-check`. `make handoff` writes GDS, LEF, Liberty at SS, FF and TT, the final and
supply-connected netlists, SPEF at SS and FF, SDC of each mode (and the tile's budget SDC), the scan chain lists
and a manifest for each level, and reads each view back in OpenROAD and KLayout (`doc/integration.rst`).

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Status

Release 1.1 is signed off. The release run R3 (`make signoff` from a clean clone of b6dd1b6) ends SIGNOFF
PASS at the tile (29 checks) and at the changed top (31 checks, frozen, goals, equiv, rtl, DRC, LVS, levels,
slack, electrical, IR drop, clocks, crossings, gatesim, coverage and mutants among them) with the release bars,
and every own check passes on the changed top with its self-test (excerpts in `runs/excerpts/release_1_1_*.txt`).
`signoff/pending` is empty. Release 1.0 was signed off in the same way by run R2 at 7e14cf6. The ECO stage and
the trials that shaped it are recorded in `runs/release_1_1.rst`. The top of release 1.0 reached its figures
through changes that `runs/cluster_supply_and_slew.rst` traces:

- IR drop: sign-off draws each tile's current on the tile's vertical centre line, so each supply has an M7
  strap there; the M8 and M9 mesh has a 2 µm strap of each supply every 6.43 µm; and each bump is taken as a
  round pad 16 µm across on its site, which feeds the crossings of its supply that it covers. With one 2 µm
  source point a bump the same grid dropped 2.23% and 2.20% (experiment E3), over the share: **the die's bumps
  must have pads of at least 16 µm** on these sites (`doc/integration.rst`).
- Slew and setup: sign-off's extraction puts a straight wire's load at its ends, and the flow's spreads it, so
  long M7 runs over the tiles read up to 37% more slew in sign-off. A second ECO round works on an extraction of
  sign-off's kind made by OpenROAD: nets within 15% of the slew limit get a free track on each side on M7, and
  setup (−30.5 ps to +20.4 ps on that extraction) and then hold at the ends under 5 ps (+1.7 ps to +8.4 ps,
  one buffer) are repaired there (run C22).

The top's setup margin of 19.0 ps in release 1.0 is read in `runs/cluster_setup_margin.rst`: on its worst path
the clock costs 92.1 ps net, most of it the launch of the `presetn` synchronizer through eight extra tree
buffers, and OCV 87.6 ps. Release 1.1 reads +16.5 ps on the same path (`read_data[25]` from the `presetn`
synchronizer), whose net now also drives a tap of the change, and its worst hold, +6.7 ps at FF, is on the
operand port registers, whose clock leaf now also clocks the three new registers.

What stays open:

- CI takes about 24 minutes against an aim of 20 (24 min 27 s at 7e14cf6 and 23 min 58 s at b03d1db beside other
  work, 23 min 24 s at 1566cf7 and 23 min 31 s at d227cd3 alone, `runs/ci_time.rst`). The cluster's mutant check on one core is the whole
  of it, and more cores meet the command's race named above.
- The IR figure holds for 16 µm bump pads, an assumption on the die's bump plan that the plan does not state.
- Sign-off does not judge 689,259 DRC markers of the changed top (687,998 in release 1.0) in 17 rules that stock
  blocks break too. Its DRC runs on a sample of windows; for release 1.0 three draws clean at each level cover
  104 of the tile's 256 windows and at least 1,195 of the cluster's 3,132 (`runs/drc_draws.rst`). The changed
  top passed the default draw and one more (seed 2), 920 distinct windows together, which take 23 of the 26 grid
  squares that hold the change's cells, with 780 of its 784 cells. The rest are unchecked.
- The sign-off command's mutant check can stop with "Text file busy" at more than one core (seen once in CI on
  b9407f7); CI runs it on one core. `make signoff` runs it at four cores (tile) and ten (cluster), which passed
  in runs R1, R2, K18 and R3.
- The cluster's Liberty views leave out the constraints' path exceptions with `-through` or `-to` (the model
  writer's own warning), so the paths that those exceptions cover read as single-cycle paths in them.
  `mbist_mode` has no arc in them: it is asynchronous since release 1.1 (a synchronizer at the router) and the
  views' constraints hold the mode ports by case analysis.
- Release 1.1's bench raises `mbist_mode` only with the tiles idle. It does not run a LOAD of A or B interrupted
  by a test, an exponent LOAD across one, a header arriving in the middle of a LOAD during a test, or credits
  returned by tiles during a test, and the host's MBIST start check (design review DR-22) is a rule of the
  interface that no bench run exercises.
- The three registers of the change (the synchronizer of `mbist_mode` and frozen) are outside the scan chains,
  so scan test does not reach them.

Mutants that survive the benches (29 of 30 and 20 of 20 caught at each level in R2, and at the changed top on
the patched RTL in K18 and R3, where one mutant of the new router logic was drawn and caught; `runs/mutants.rst`
names the runs that caught the others):

- tile: the array clock gate's test enable inverted. It moves only the idle edges of the array clock. A closed
  gate stalls the whole array at once, after the last product of a block has drained, so no output differs in
  func or capture mode (run `capture`). It shows on the gate's output and in the netlist's scan shift, and the
  sign-off bench may not reach inside the design.
- cluster: the MBIST controller's done flag of tile 1 inverted. The controller then counts tile 1 as finished
  from the first cycle it waits, which would matter only if tile 1 finished after another tile. Every tile gets
  each march element in the same cycle and runs it for the same count, so no input the specification allows
  shows it (runs `mbist` and `mbist_fault`).
