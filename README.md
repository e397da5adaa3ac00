# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7 at 1.0 GHz, and as a second speed grade at 1.1 GHz. The RTL is frozen at commit
ecf9401, and releases 1.1 and 1.3 change it only through the patches in `eco/`.

**Release 1.4 is the 1.1 GHz speed grade of release 1.3** (tag `v1.4`): the same function and RTL, laid out anew
at both levels with `clk` at 909 ps, in release 1.3's outlines, pins and ports, so that it drops into the die's
floorplan unchanged (`doc/spec.rst`, section 1.1 GHz grade; `doc/integration.rst`, section 1.1 GHz grade).
`make signoff-1100` builds both levels from the RTL, signs them off with the release bars and runs the project's own
checks on them. Its record is `runs/release_1_4.rst`, and its targets and results stand in the first table below.

**Release 1.3 is commit 1be4def** (tag `v1.3`). The MBIST controller now decides on the router's synchronized
`mbist_mode`, so both act on an edge of the pin in the same cycle; a start written with no run in progress clears
done, so a refused start never reads as a pass; and ID version reads 0x03 (`eco/rtl3.patch`). It is a metal-only
change of release 1.2's routed top on six of its spare cells (`make eco3-final`): no cell is added, removed, moved
or resized, only M1 to M7 change, 19 nets are routed again, and the tile is release 1.2's. One `make signoff` from
a clean clone (run R5) rebuilt releases 1.0 to 1.2 byte for byte, applied release 1.3, and the whole sign-off
runs of the tile and of release 1.3's top end SIGNOFF PASS with the release bars (29 and 30 checks), with every
check of the project's own passing (`runs/release_1_3.rst`).

**Release 1.2 is commit fb7c9f0** (tag `v1.2`). It adds spare cells to both levels, 361 in 27 islands in
the tile and 616 in 90 islands in the top, so that a later fix of a few gates can be made in the metal layers
alone, and puts release 1.1's three new registers on the top's scan chains as scan flops, as one base-layer
change on the routed layouts (`make tile-eco2-final`, `make eco2-final`); its record is `runs/release_1_2.rst`
(run R4). Its views stay buildable by `make handoff-1.2`.

**Release 1.1 is commit b6dd1b6** (tag `v1.1`) and **release 1.0 commit 7e14cf6** (tag `v1.0`). All three earlier
releases still build: `rtl/`, `tb/`, `model/`, the earlier patches in `eco/` and their layout flows are unchanged,
and R5 rebuilt their DEFs byte for byte. Release 1.1's operand port refuses lines during memory test (ID version
0x02); its record is `runs/release_1_1.rst`, release 1.0's `runs/release_1_0.rst`.

![Routed cluster](doc/images/cluster_routed.png)

The routed cluster of the release run R2 with its signal and clock wires: the L-shaped top with its north-east
ninth notched out for the NoC router stop, and the eight tiles in a 3×3 grid without that cell. The operand and
result ports stand on the notch's two inner edges, APB and test ports on the south edge. Over each tile the top
has only M7, where the operand broadcast comes down and each tile's result word climbs to its column head in a
span of its own. Releases 1.1 to 1.3 leave this picture as it is apart from their cells and wires:
`doc/images/cluster_eco1_change.png` shows release 1.1's in red at the notch corner beside the router, and
`doc/images/cluster_eco2_islands.png` and `doc/images/tile_eco2_islands.png` the spares of release 1.2 with each
island's reach, and `doc/images/cluster_eco3_change.png` release 1.3's six spares and 19 nets. A picture of the routed tile is `doc/images/tile_routed.png`.

## 1.1 GHz grade: targets and results

Release 1.3's figures are those of its release run R5, the grade's those of layout G5 and its whole sign-off runs
(`runs/release_1_4.rst`), which the clean runs R6 and R7 of `make signoff-1100` repeat byte for byte. SS is 0.63 V and 100 °C with 5% OCV
and 30 ps of setup uncertainty; hold is also timed at FF with 8 ps.

| target | limit at the grade | release 1.3 (1.0 GHz) | 1.1 GHz grade | run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS, release bars | PASS, 29 checks | **PASS**, 28 checks | G5, R6, R7 |
| top sign-off | SIGNOFF PASS, release bars | PASS, 30 checks | **PASS**, 29 checks | G5, R6, R7 |
| core clock, tile | 909 ps at SS | +52.9 ps at 1,000 ps | setup +39.0 ps in every mode | G5 |
| hold, tile | ≥ 0 at SS and FF | +10.0 ps | +11.0 ps at FF | G5 |
| core clock, top | 909 ps at SS | +11.2 ps at 1,000 ps | setup +14.2 ps in every mode | G5 |
| hold, top | ≥ 0 at SS and FF | +7.2 ps | +3.4 ps at FF | G5 |
| flat timing, both levels | met, every mode, SS and FF | +10.9 / +7.0 ps | setup +10.1 ps (SS), hold +3.8 ps (FF) | `make grade-flat-timing`, G5 |
| capture hold | ≥ 0 | +7.6 ps | +3.9 ps, crossings +49.0 ps | `make grade-capture-hold`, G5 |
| skew across tile edges | within 30 ps at SS and FF | not read | −18.3 to +16.2 ps (SS), −27.6 to +8.1 ps (FF) | `make grade-edge-skew`, G5 |
| top clock arrival | mean at most about 700 ps at SS (reset bound) | 640.7 ps | 689.4 ps; reset bound +67.1 ps | G5 |
| tile clock | insertion, skew | 242.4 ps, 20.3 ps | 231.6 ps, 19.1 ps | G5 |
| SLVT share | ≤ 32% of cells | 0% / 0% | tile 2.3%, top 7.8%; no flop, clock buffer, spare or decap in SLVT | `make grade-vt-share`, G5 |
| outline and ports | release 1.3's | — | tile 159.408 × 159.84 µm and its 438 pins, top's L and its 721 ports, to the database unit | `make grade-pins`, G5 |
| macro input setup slack | ≥ 50 ps at SS, collars in | 358.6 ps | 264.9 ps | `make grade-tile-targets`, G5 |
| read address to array edge, port to bank write | ≤ 5 and ≤ 6 cycles | 5, 5 | 5, 5 | `make grade-tile-targets`, G5 |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | longest 1,572 | 52 chains, longest 1,570; all shift through the routed netlists | `make grade-scan-chains grade-scan`, G5 |
| spare reach | a spare within 30 µm, each kind within 60 µm | 26.7 / 55.9 µm | tile 26.5 / 51.1 µm, top 26.9 / 48.4 µm | `make grade-reach`, G5 |
| equivalence | routed netlists equal to the grade's RTL | proved | proved at both levels, spares included, `scan_en` low | `make grade-tile-equiv grade-cluster-equiv`, G5 |
| static IR drop | tile 1.0%, top 2.0%, sum 3% | 0.47%, 1.71%, 2.18% | 0.42%, 1.89%, sum 2.30% | `make grade-ir-sum`, G5 |
| power | (macros at 4.4 and 7.7 mW) | 89.6 / 739.8 mW | tile 98.8 mW, top 814.7 mW | G5 |
| step at four columns, March C- | ≤ 9,000 and ≤ 12,000 cycles | 8,217 and 2,729 | 8,217 and 2,689 | bench, G5 |
| cells | tile ≤ 54,000, top ≤ 24,000 synthesized | 25,060 / 15,126 | 25,406 / 15,294 | G5 |
| utilization | tile 54% | 54.5% | 54.7% | G5 |
| DRC, LVS | clean | clean | clean; DRC on 52 of the tile's 256 windows and a sample of the top's | G5 |
| coverage, mutants | 90%; 85% and 70% | as release 1.3 | tile 100% / 99.5%, top 99.0% / 97.5%; mutants 96.7% / 100% at both levels | G5 |

## Targets and results of release 1.3

Each figure names its run in `runs/runs.rst`. Run R5 is the release run of release 1.3 at 1be4def; its
layouts are byte-identical to those of trial run E3, whose whole sign-off run E4 gave the same figures. SS is
0.63 V and 100 °C, with 5% OCV and 30 ps of setup uncertainty; hold is also timed at FF with 8 ps. Release 1.2's
figures are those of its release run R4.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, all 29 checks, release bars (release 1.2's tile) | R5 |
| top sign-off | SIGNOFF PASS | **PASS**, all 30 checks, release bars | R5 |
| core clock, tile | 1.0 GHz at SS | setup slack +52.9 ps in every mode | R5 |
| hold, tile | ≥ 0 at SS and FF | +10.0 ps at FF in every mode | R5 |
| core clock, cluster | 1.0 GHz at SS | setup slack +11.2 ps in every mode (release 1.2: +17.0), on `read_data[8]` through the change's OR2 | R5 |
| hold, cluster | ≥ 0 at SS and FF | +7.2 ps at FF (release 1.2: +7.2) | R5 |
| flat timing, both levels | met, every mode, SS and FF | setup +10.9 ps (SS), hold +7.0 ps (FF); release 1.2: +16.8, +7.0 | `make eco3-flat-timing`, R5 |
| capture hold | ≥ 0, both corners | +7.6 ps at FF, crossing paths +74.6 ps | `make eco3-capture-hold`, R5 |
| equivalence of the change | the changed top equal to the synthesis of release 1.3's RTL with `scan_en` low; release 1.2 and 1.3 differ exactly where the change says | eqcheck: equivalent, 6,289 registers paired, every unpaired one a tied spare flop; 15 differing points, exactly the list; sign-off equiv and rtl pass | `make eco3-equiv eco3-diff`, R5 |
| metal-only layout | ports, placement, base layers, pins, pin order, outline, clock tree and V7 to M9 kept | kept; 0 cells added, removed, moved or resized; 19 nets rerouted (at most 33) | frozen and goals checks, R5 |
| spare reach | a free spare within 30 µm, each kind of the whole kit within 60 µm, with the taken spares out | 26.7 µm and 55.9 µm | `make eco3-reach`, R5 |
| spares | taken from release 1.2's 616 | 6 taken (one `BUFx4`, two `NAND2x1`, one `INVx2`, one `NOR2x1`, one `OR2x2`), 610 free | E3, R5 |
| tile views | release 1.2's, byte for byte | every view the same file; abstract release 1.0's | `make handoff`, R5 |
| routing | no overflow, no marker | no marker; routing check passes at both levels | R5 |
| tile utilization | 54% | 54.5% of the core (cells, taps and macros) | R5 |
| channel widths | ≤ 12 µm | 9.936 to 11.88 µm | `make cluster-check`, C19 to C22 (same floorplan) |
| static IR drop, tile share | ≤ 1.0% | 0.47% | R5 |
| static IR drop, cluster share | ≤ 2.0%, 3% with the tile | 1.71% with 16 µm bump pads; with the tile 2.18% (VDD) and 1.84% (VSS) (`make eco3-ir-sum`) | R5 |
| step time at four columns | ≤ 9,000 cycles | 8,217 | bench workload run, R5 |
| March C- on 80 macros | ≤ 12,000 cycles | 2,729 | cluster bench mbist run, R5 |
| read address to array edge | ≤ 5 cycles | 5 | `make tile-eco2-targets`, R5 |
| operand port to farthest bank write | ≤ 6 cycles | 5 (top 2, tile 3) | `make tile-eco2-targets`, R5 |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | tile 6, longest 977; top 4, longest 1,572 (chain 49); all 52 shift through the routed netlists | `make eco3-scan-chains eco3-scan`, R5 |
| SLVT share | ≤ 32% of cells | tile 0%, top 0% | `make tile-eco2-targets`, R5 |
| macro input setup slack | ≥ 50 ps at SS, collars in | tile 358.6 ps | `make tile-eco2-targets`, R5 |
| DRC, LVS | clean | clean at both levels; DRC on 52 of 256 and 627 of 3,132 windows, which take 15 of the 33 grid squares of release 1.3's change (21 with a second draw of the top, clean) | R5; `make eco3-drc-windows`, `runs/drc_draws.rst` |
| coverage | 90% lines and branches | tile 100% / 99.5%; cluster 99.0% / 97.5% on release 1.3's RTL | R5 |
| mutants | 85% and 70% caught | tile 96.7% / 100%; cluster 96.7% / 100% (all / control); the changed lines mutated by hand, all seven killed | R5, `make eco3-bench-selftest` |
| cells | tile about 27,000 (at most 54,000), top about 12,000 (at most 24,000) | tile 25,060 synthesized, top 15,126 | size check, R5 |
| die area | tile ≤ 25,480 µm², cluster ≤ 303,824 µm² (bounding box of the L) | 25,479.8 µm², 303,823.4 µm² | goals check, R5 |
| power | (estimate in the plan: 724 mW) | cluster 739.8 mW, tile 89.6 mW at the workload's activity | R5 |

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
    make eco3-final      # release 1.3: the metal-only change on release 1.2's top and its spares, to GDS
    make signoff         # releases 1.0 to 1.3 built, the tile and release 1.3's top signed off, own checks, views
    make handoff         # the views of release 1.3 for the chip team, in build/handoff/tile and build/handoff/cluster
    make handoff-1.2     # the views of release 1.2, in build/handoff_1.2
    make handoff-1.1     # the views of release 1.1, in build/handoff_1.1
    make handoff-1.0     # the views of release 1.0's top, in build/handoff_1.0 (after make handoff-1.1)
    make signoff-1100    # the 1.1 GHz grade: both levels from RTL to GDS, signed off, own checks, views
    make handoff-1100    # the grade's views, in build/handoff_1100mhz
    make grade-pictures  # the pictures of both levels of the grade
    make grade-power-groups # the power of both grades at each level by group, from the sign-off runs
    make eco2-pictures   # the pictures of both levels with their islands
    make eco3-picture    # the picture of release 1.3's change

`make ci` runs the functional sign-off of both levels and of the patched tops of releases 1.1 to 1.3
(`eco1-function`, `eco2-function`, `eco3-function`) with the patched benches' self-tests (`eco1-bench-selftest` on
the release RTL, `eco2-bench-selftest` on seven faulty copies of the patched RTL, `eco3-bench-selftest` on seven
faulty copies of release 1.3's RTL and two of its bench), the mutant checks on one core (at more cores the
sign-off command can start a bench run's script while another of its threads still holds the file open, and the
run then stops with "Text file busy", as CI did once on commit b9407f7), the self-test of the bump sources'
generator, the tile through placement with its floorplan, scan and stage checks, the equivalence of the placed
tile and the synthesized top with the RTL, and the early sign-off of both levels and of the 1.1 GHz grade's synthesized tile. `make signoff` rebuilds release
1.0's layouts, applies releases 1.1 to 1.3, runs the whole sign-off of the tile (release 1.2's) and then of release
1.3's top with the release bars (`--release`), and the project's own checks with their self-tests: the tile's
proof against release 1.0's (`tile-eco2-equiv`), the top's proof against the synthesis of release 1.3's RTL and
the points where it differs from release 1.2 (`eco3-equiv`, `eco3-diff`), the chain rules and scan shift through
the 52 chains (`eco3-scan-chains`, `tile-eco2-scan`, `eco3-scan`), the march on the routed netlists
(`tile-eco2-march`, `eco3-march`), the four-state reset check (`eco3-reset-check`), the tile's and the floorplan's
targets (`tile-eco2-targets`, `tile-eco2-check`, `eco3-check`), the spares' reach with the taken spares out
(`eco3-reach`), the tile's abstract (`tile-eco2-views-selftest`), flat timing of both levels
(`eco3-flat-timing`), the capture hold check (`eco3-capture-hold`), the levels' IR drop sum (`eco3-ir-sum`), the
clock figures (`eco3-clock-figures`), the DRC windows on the change (`eco3-drc-windows`) and every hand-off view
with its read-back (`handoff`). Releases 1.0 to 1.2's tops are not signed off again in that run: they are the
layouts that the change starts from, rebuilt byte for byte, and their own runs (R2 to R4) stand for them. `make
handoff` writes GDS, LEF, Liberty at SS, FF and TT, the final and supply-connected netlists, SPEF at SS and FF,
SDC of each mode (and the tile's budget SDC), the scan chain lists, the spare lists (the top's marks the six
taken spares) and a manifest for each level, and reads each view back in OpenROAD and KLayout
(`doc/integration.rst`). The tile's views are copied from release 1.2's hand-off and must equal it byte for byte.
`make eco1-handoff`, an alias of `make handoff` in release 1.1's make file, now writes release 1.3's views.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Status

Release 1.4, the 1.1 GHz grade, is signed off at both levels with the release bars, and every own check passes on
it with its self-test (`runs/release_1_4.rst`, excerpts in `runs/excerpts/release_1_4_*.txt`). No RTL change was
needed. What stays open for the grade:

- No clean run of `make signoff-1100` at one commit passes every target: R7 (6bdfa0f) passes 48 of 49, and the
  hand-off's self-test, whose sessions needed a build of release 1.0's tile, passed in the same clone once brought to
  ef688ee, which changes only those sessions.

- The top's hold at FF is +3.4 ps in sign-off and +3.8 ps flat, against +7.2 ps in release 1.3, and it holds 3,666
  hold buffers against 1,721; where the extra buffers stand was not analysed by stage.
- The top's mean clock arrival, 689.4 ps at SS, is within about 10 ps of the limit that the reset ports' bound sets
  (about 700 ps, with 30 ps kept in hand). Trees of SLVT buffers made the top's tree later, not earlier (G2, G3),
  so a later top with more insertion would need its tree designed again, not faster cells.
- The grade's hand-off writes its views with release 1.3's hand-off scripts, extended for the grade's block names,
  thresholds and cycle; the rule that lets a later exception on the same points take the place of an earlier one
  has no failing case of its own.
- The grade's equivalence proofs go against the RTL, not register by register against the grade's synthesis, and
  their self-test swaps two output drivers; a one-gate change ended undecided (exit 2), which also fails.
- DRC runs on a sample of windows at each level, as for release 1.3 (`make grade-drc-windows` states the share).

Release 1.3 is signed off. The release run R5 (`make signoff` from a clean clone of 1be4def) ends SIGNOFF
PASS at the tile (29 checks) and at the top (30 checks, frozen, goals, equiv, rtl, DRC, LVS, levels, slack,
electrical, IR drop, clocks, crossings, gatesim, coverage and mutants among them) with the release bars, and every
own check passes on release 1.3 with its self-test (excerpts in `runs/excerpts/release_1_3_*.txt`).
`signoff/pending` is empty. Releases 1.2, 1.1 and 1.0 were signed off in the same way by runs R4, R3 and R2. The
stage of release 1.3 and the trials that shaped it are recorded in `runs/release_1_3.rst`, those of release 1.2
in `runs/release_1_2.rst` and of release 1.1 in `runs/release_1_1.rst`. The top of release 1.0 reached its figures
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

- CI takes about 23 to 25 minutes against an aim of 20 (22 min 47 s at e5c76a9 beside the release run R5, 25 min 31 s at fb7c9f0 beside R4, `runs/ci_time.rst`). The cluster's mutant check on
  one core is the whole of it, and more cores meet the command's race named above.
- The IR figure holds for 16 µm bump pads, an assumption on the die's bump plan that the plan does not state.
- Sign-off does not judge the DRC markers that stock blocks break too (689,218 at release 1.3's top, 23,416 at
  its tile). Its DRC runs on a sample of windows: R5's draws take 52 of the tile's 256 windows and 627 of the top's
  3,132, the same places as release 1.2's. With two more draws of the tile (release 1.2, seeds 2 and 3) 104
  distinct tile windows are clean. The top's default draw takes 15 of the 33 grid squares that release 1.3's wires
  and taken spares stand in, and with one more draw (seed 2, clean) 21; the other 12, most of them on the span down
  the channel between tiles 4 and 5, are unchecked (`runs/drc_draws.rst`).
- The sign-off command's mutant check can stop with "Text file busy" at more than one core (seen once in CI on
  b9407f7); CI runs it on one core. `make signoff` runs it at four cores (tile) and ten (cluster), which passed
  in runs R1 to R4, K18 and S15.
- The cluster's Liberty views leave out the constraints' path exceptions with `-through` or `-to` (the model
  writer's own warning), so the paths that those exceptions cover read as single-cycle paths in them.
  `mbist_mode` has no arc in them: it is asynchronous since release 1.1 (a synchronizer at the router) and the
  views' constraints hold the mode ports by case analysis.
- The tiles read `mbist_mode` at their collars without a synchronizer, as the plan keeps it. The host must hold
  the pin high at least 4 cycles and, after a fall that stops a run, low at least 530 cycles; the bench checks its
  own stimulus against both, but no case drives a shorter pulse to show what the design then does (DR-34).
- The change's span from the router to the controller (222 µm from one spare `BUFx4`) runs down the column
  channel between tiles 4 and 5 on M5, where no spare stands, derived on M5 at about 150 ps; its slew is judged
  only by the sign-off electrical check, which passes. Release 1.3's setup at the top is +11.2 ps (release 1.2:
  +17.0) on `read_data[8]`, whose next state now passes the change's OR2.
- A rebuilt GDS differs from an earlier build of the same DEF in its header's write time, so "byte for byte" for
  the tile's GDS holds within one build (the hand-off compares release 1.3's copy with release 1.2's of the same
  build); the DEFs, netlists and abstracts rebuild byte for byte.
- The stage's mapping proves each gate by a SAT miter of the cones before any edit and the changed top by eqcheck
  after; its first trial, matched by random patterns alone, was wrong (DR-33), and the proof is now the guard.
- Release 1.2's bench cases of the memory test assert what the interface states and no more: the contents of an
  A or B set cut by a test are left undefined there and not checked, no cycle is asserted for `op_ready`'s return
  after a held header is decided, and the case of credits returned during a test runs two STEPs into the test,
  which the host's rules do not allow, to make the tiles return credits at all.
- The release checks that releases 1.2 and 1.3 reuse count the tied spare flops as flops to scan or clock (the chain
  tracer, the floorplan and routed targets, the clock figures). The wrappers accept exactly those misses
  and no other.
- A metal-only fix on a path with less slack than the delay of its detour needs a nearer spare: a spare at 30 µm
  adds about 61 ps at SS from an LVT driver and about 110 ps from a register, which 97.0% of the tile's and
  98.6% of the top's timed endpoints can afford (run S14). The four-spare islands hold no flop, XOR, AND-OR or
  OR-AND; those stand within 60 µm of every cell. A fix in the tile changes all eight tiles.

Mutants that survive the benches (29 of 30 and 20 of 20 caught at each level in R2, and at the changed top on
the patched RTL in K18 and R3 to R5; `runs/mutants.rst` names the runs that caught the others):

- tile: the array clock gate's test enable inverted. It moves only the idle edges of the array clock. A closed
  gate stalls the whole array at once, after the last product of a block has drained, so no output differs in
  func or capture mode (run `capture`). It shows on the gate's output and in the netlist's scan shift, and the
  sign-off bench may not reach inside the design.
- cluster: the MBIST controller's done flag of tile 1 inverted. The controller then counts tile 1 as finished
  from the first cycle it waits, which would matter only if tile 1 finished after another tile. Every tile gets
  each march element in the same cycle and runs it for the same count, so no input the specification allows
  shows it (runs `mbist` and `mbist_fault`).
