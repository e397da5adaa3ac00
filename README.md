# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7 at 1.0 GHz. The RTL is frozen at commit
ecf9401, and release 1.1 changes it only through the patch in `eco/`.

**Release 1.2 is commit fb7c9f0** (tag `v1.2`). It adds spare cells to both levels, 361 in 27 islands in
the tile and 616 in 90 islands in the top, so that a later fix of a few gates can be made in the metal layers
alone, and puts release 1.1's three new registers on the top's scan chains as scan flops. Both are one
base-layer change on the routed layouts (`make tile-eco2-final`, `make eco2-final`): no cell of the released
layouts moves or changes size, only the change's nets and those under its cells are routed, and the tile's
abstract is release 1.0's byte for byte. The function is release 1.1's. One `make signoff` from a clean clone
(run R4, 82 minutes) rebuilt release 1.0, applied releases 1.1 and 1.2, and both whole sign-off runs of
release 1.2, of the tile and of the top, end SIGNOFF PASS with the release bars (29 and 30 checks), with every
check of the project's own passing (`runs/release_1_2.rst`).

**Release 1.1 is commit b6dd1b6** (tag `v1.1`) and **release 1.0 commit 7e14cf6** (tag `v1.0`). Both still
build: `rtl/`, `tb/`, `model/`, `eco/rtl.patch`, `eco/bench.patch` and their layout flow are unchanged, and R4
rebuilt their DEFs byte for byte. Release 1.1's operand port refuses lines during memory test (ID version 0x02);
its record is `runs/release_1_1.rst`, release 1.0's `runs/release_1_0.rst`.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster of the release run R2 with its signal and clock wires: the L-shaped top with its north-east
ninth notched out for the NoC router stop, and the eight tiles in a 3×3 grid without that cell. The operand and
result ports stand on the notch's two inner edges, APB and test ports on the south edge. Over each tile the top
has only M7, where the operand broadcast comes down and each tile's result word climbs to its column head in a
span of its own. Releases 1.1 and 1.2 leave this picture as it is apart from their cells:
`doc/images/cluster_eco1_change.png` shows release 1.1's in red at the notch corner beside the router, and
`doc/images/cluster_eco2_islands.png` and `doc/images/tile_eco2_islands.png` the spares of release 1.2 with each
island's reach. A picture of the routed tile is `doc/images/tile_routed.png`.

## Targets and results

Each figure names its run in `runs/runs.rst`. Run R4 is the release run of release 1.2 at fb7c9f0; its
layouts are byte-identical to those of trial run S14, whose whole sign-off runs S15 gave the same figures. SS is
0.63 V and 100 °C, with 5% OCV and 30 ps of setup uncertainty; hold is also timed at FF with 8 ps. Release 1.1's
figures are those of its release run R3.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, all 29 checks, release bars | R4 |
| top sign-off | SIGNOFF PASS | **PASS**, all 30 checks, release bars | R4 |
| core clock, tile | 1.0 GHz at SS | setup slack +52.9 ps in every mode (release 1.1: +52.8) | R4 |
| hold, tile | ≥ 0 at SS and FF | +10.0 ps at FF in every mode | R4 |
| core clock, cluster | 1.0 GHz at SS | setup slack +17.0 ps in every mode (release 1.1: +16.5) | R4 |
| hold, cluster | ≥ 0 at SS and FF | +7.2 ps at FF (release 1.1: +6.7) | R4 |
| flat timing, both levels | met, every mode, SS and FF | setup +16.8 ps (SS), hold +7.0 ps (FF); release 1.1: +16.4, +6.6 | `make eco2-flat-timing`, R4 |
| capture hold | ≥ 0, both corners | +7.6 ps at FF, crossing paths +74.6 ps | `make eco2-capture-hold`, R4 |
| equivalence of the change | each level equal to its start with `scan_en` low | eqcheck: equivalent at both levels, registers paired, every unpaired one a tied spare flop; sign-off equiv and rtl pass | `make tile-eco2-equiv eco2-equiv`, R4 |
| frozen layout | ports, placement, pins, pin order, outline, clock tree kept | kept at both levels; tile 406 cells added (at most 406), 0 removed, 148 nets rerouted (at most 451); top 724 added (at most 727), 3 removed (at most 3), 345 rerouted (at most 847); none moved or resized | frozen and goals checks, R4 |
| spare reach | a spare within 30 µm, each kind of the whole kit within 60 µm, of every placed cell | tile 26.3 µm and 54.0 µm, top 26.7 µm and 55.9 µm | `make eco2-reach`, R4 |
| spares | about 1 to 2% of each level's cells | tile 361 (1.23%), top 616 (2.10%) | S14, R4 |
| tile abstract | release 1.0's | pin for pin, and handed off as release 1.0's file | `make tile-eco2-final`, `make handoff`, R4 |
| routing | no overflow, no marker | no marker; routing check passes at both levels | R4 |
| tile utilization | 54% | 54.5% of the core (cells, taps and macros) | R4 |
| channel widths | ≤ 12 µm | 9.936 to 11.88 µm | `make cluster-check`, C19 to C22 (same floorplan) |
| static IR drop, tile share | ≤ 1.0% | 0.47% | R4 |
| static IR drop, cluster share | ≤ 2.0%, 3% with the tile | 1.71% with 16 µm bump pads; with the tile 2.18% (VDD) and 1.84% (VSS) (`make eco2-ir-sum`) | R4 |
| step time at four columns | ≤ 9,000 cycles | 8,217 | bench workload run, R4 |
| March C- on 80 macros | ≤ 12,000 cycles | 2,729 | cluster bench mbist run, R4 |
| read address to array edge | ≤ 5 cycles | 5 | `make tile-eco2-targets`, R4 |
| operand port to farthest bank write | ≤ 6 cycles | 5 (top 2, tile 3) | `make tile-eco2-targets`, R4 |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | tile 6, longest 977; top 4, longest 1,572 with release 1.1's three registers on chain 49; all 52 shift | `make eco2-scan-chains eco2-scan`, R4 |
| SLVT share | ≤ 32% of cells | tile 0%, top 0% | `make tile-eco2-targets`, R4 |
| macro input setup slack | ≥ 50 ps at SS, collars in | tile 358.6 ps | `make tile-eco2-targets`, R4 |
| DRC, LVS | clean | clean at both levels; DRC on 52 of 256 and 627 of 3,132 windows, clean on two more draws of the tile | R4; `runs/drc_draws.rst` |
| coverage | 90% lines and branches | tile 100% / 99.5%; cluster 98.8% / 97.2% on the patched RTL | R4 |
| mutants | 85% and 70% caught | tile 96.7% / 100%; cluster 96.7% / 100% (all / control) | R4 |
| cells | tile about 27,000 (at most 54,000), top about 12,000 (at most 24,000) | tile 25,060 synthesized, top 15,142 | size check, R4 |
| die area | tile ≤ 25,480 µm², cluster ≤ 303,824 µm² (bounding box of the L) | 25,479.8 µm², 303,823.4 µm² | goals check, R4 |
| power | (estimate in the plan: 724 mW) | cluster 739.8 mW, tile 89.6 mW at the workload's activity | R4 |

## Building and checking

The project needs, installed: the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions. Everything that names those
four tools stands in `tools/`.

    make ci              # the landing checks, as CI runs them (about 24 to 26 minutes)
    make tile-final      # the tile from RTL to GDS
    make cluster         # the top through placement, with the tile's views
    make cluster-final   # release 1.0's top to GDS, with its two ECO rounds, merged with the tile's GDS
    make eco1-final      # release 1.1: the change on release 1.0's routed top, to GDS
    make tile-eco2-final # release 1.2: the tile's spares in release 1.0's routed tile, to GDS and views
    make eco2-final      # release 1.2: the top's spares and scan flops in release 1.1's top, to GDS
    make signoff         # releases 1.0 to 1.2 built, both levels of release 1.2 signed off, own checks, views
    make handoff         # the views of release 1.2 for the chip team, in build/handoff/tile and build/handoff/cluster
    make handoff-1.1     # the views of release 1.1, in build/handoff_1.1
    make handoff-1.0     # the views of release 1.0's top, in build/handoff_1.0 (after make handoff-1.1)
    make eco2-pictures   # the pictures of both levels with their islands

`make ci` runs the functional sign-off of both levels and of the patched tops of releases 1.1 and 1.2
(`eco1-function`, `eco2-function`) with the patched benches' self-tests (`eco1-bench-selftest` on the release
RTL, `eco2-bench-selftest` on seven faulty copies of the patched RTL), the mutant checks on one core (at more
cores the sign-off command can start a bench run's script while another of its threads still holds the file
open, and the run then stops with "Text file busy", as CI did once on commit b9407f7), the self-test of the bump
sources' generator, the tile through placement with its floorplan, scan and stage checks, the equivalence of the
placed tile and the synthesized top with the RTL, and the early sign-off of both levels. `make signoff` rebuilds
release 1.0's layouts, applies releases 1.1 and 1.2, runs the whole sign-off of release 1.2's tile and then of its
top with the release bars (`--release`), and the project's own checks with their self-tests: the proofs of both
levels against their starts (`tile-eco2-equiv`, `eco2-equiv`), the chain rules and scan shift through the 52
chains (`eco2-scan-chains`, `tile-eco2-scan`, `eco2-scan`), the march on the routed netlists (`tile-eco2-march`,
`eco2-march`), the four-state reset check (`eco2-reset-check`), the tile's and the floorplan's targets
(`tile-eco2-targets`, `tile-eco2-check`, `eco2-check`), the spares' reach (`eco2-reach`), the tile's abstract
(`tile-eco2-views-selftest`), flat timing of both levels (`eco2-flat-timing`), the capture hold check
(`eco2-capture-hold`), the levels' IR drop sum (`eco2-ir-sum`), the clock figures (`eco2-clock-figures`) and
every hand-off view with its read-back (`handoff`). Releases 1.0 and 1.1 are not signed off again in that run:
they are the layouts that the change starts from, rebuilt byte for byte, and their own runs (R2 and R3) stand
for them. `make handoff` writes GDS, LEF, Liberty at SS, FF and TT, the final and supply-connected netlists, SPEF
at SS and FF, SDC of each mode (and the tile's budget SDC), the scan chain lists, the spare lists and a manifest
for each level, and reads each view back in OpenROAD and KLayout (`doc/integration.rst`). `make eco1-handoff`,
an alias of `make handoff` in release 1.1's make file, now writes release 1.2's views.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Status

Release 1.2 is signed off. The release run R4 (`make signoff` from a clean clone of fb7c9f0) ends SIGNOFF
PASS at the tile (29 checks) and at the top (30 checks, frozen, goals, equiv, rtl, DRC, LVS, levels, slack,
electrical, IR drop, clocks, crossings, gatesim, coverage and mutants among them) with the release bars, and every
own check passes on release 1.2 with its self-test (excerpts in `runs/excerpts/release_1_2_*.txt`).
`signoff/pending` is empty. Releases 1.1 and 1.0 were signed off in the same way by runs R3 and R2. The stages
of release 1.2 and the trials that shaped them are recorded in `runs/release_1_2.rst`, those of release 1.1 in
`runs/release_1_1.rst`. The top of release 1.0 reached its figures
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

- CI takes about 24 minutes against an aim of 20 (25 min 31 s at fb7c9f0 beside the release run R4, 23 min 31 s alone at d227cd3, `runs/ci_time.rst`). The cluster's mutant check on
  one core is the whole of it, and more cores meet the command's race named above.
- The IR figure holds for 16 µm bump pads, an assumption on the die's bump plan that the plan does not state.
- Sign-off does not judge 689,224 DRC markers of release 1.2's top and 23,416 of its tile in the rules that stock
  blocks break too. Its DRC runs on a sample of windows: R4's draws take 52 of the tile's 256 windows and 627 of
  the top's 3,132. With two more draws of the tile (seeds 2 and 3), clean, 104 distinct windows
  take spares of 21 of the tile's 27 islands; the top's default draw places 582 windows, with spares of 53 of its
  90 islands. The rest are unchecked (`runs/drc_draws.rst`).
- The sign-off command's mutant check can stop with "Text file busy" at more than one core (seen once in CI on
  b9407f7); CI runs it on one core. `make signoff` runs it at four cores (tile) and ten (cluster), which passed
  in runs R1 to R4, K18 and S15.
- The cluster's Liberty views leave out the constraints' path exceptions with `-through` or `-to` (the model
  writer's own warning), so the paths that those exceptions cover read as single-cycle paths in them.
  `mbist_mode` has no arc in them: it is asynchronous since release 1.1 (a synchronizer at the router) and the
  views' constraints hold the mode ports by case analysis.
- The MBIST controller reads the `mbist_mode` pin directly (`tct_cluster.sv`), not through the router's
  synchronizer, so its start and stop decisions take an unsynchronized test pin, the hazard that DR-19 fixed for
  the router. It was found by reading release 1.1's RTL and not tested further; it is a candidate for the next
  change. The bench raises `mbist_mode` in step with `clk` and asserts no window for DR-22's early start.
- Release 1.2's bench cases of the memory test assert what the interface states and no more: the contents of an
  A or B set cut by a test are left undefined there and not checked, no cycle is asserted for `op_ready`'s return
  after a held header is decided, and the case of credits returned during a test runs two STEPs into the test,
  which the host's rules do not allow, to make the tiles return credits at all.
- The release checks that release 1.2 reuses count the tied spare flops as flops to scan or clock (the chain
  tracer, the floorplan and routed targets, the clock figures). Release 1.2's wrappers accept exactly those
  misses and no other.
- A metal-only fix on a path with less slack than the delay of its detour needs a nearer spare: a spare at 30 µm
  adds about 61 ps at SS from an LVT driver and about 110 ps from a register, which 97.0% of the tile's and
  98.6% of the top's timed endpoints can afford (run S14). The four-spare islands hold no flop, XOR, AND-OR or
  OR-AND; those stand within 60 µm of every cell. A fix in the tile changes all eight tiles.

Mutants that survive the benches (29 of 30 and 20 of 20 caught at each level in R2, and at the changed top on
the patched RTL in K18, R3 and R4; `runs/mutants.rst` names the runs that caught the others):

- tile: the array clock gate's test enable inverted. It moves only the idle edges of the array clock. A closed
  gate stalls the whole array at once, after the last product of a block has drained, so no output differs in
  func or capture mode (run `capture`). It shows on the gate's output and in the netlist's scan shift, and the
  sign-off bench may not reach inside the design.
- cluster: the MBIST controller's done flag of tile 1 inverted. The controller then counts tile 1 as finished
  from the first cycle it waits, which would matter only if tile 1 finished after another tile. Every tile gets
  each march element in the same cycle and runs it for the same count, so no input the specification allows
  shows it (runs `mbist` and `mbist_fault`).
