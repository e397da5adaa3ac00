# zaragoza-tct

The tensor-contraction cluster of a quantum-circuit simulation accelerator. Eight hardened tiles each compute
C += A·B on a 32×32 block of complex block-floating-point values, 64 deep per step, from operands and commands
that arrive on one 256-bit operand stream. The top routes commands, broadcasts operand lines, merges the
tiles' results onto one 256-bit result port, holds the APB registers and runs March C- on all 80 SRAM macros.
The design is written in SystemVerilog and implemented on ASAP7. The RTL is frozen at commit ecf9401, and
releases 1.1, 1.3 and 1.5 change it only through the patches in `eco/`.

**Release 1.5 is the current release** (tag `v1.5`). It holds `op_ready`, `res_valid` and `apb_pready` closed
from the assertion of a reset of any width until the logic behind each pin has taken it, and ends an APB access
that `rst_n` hits in its last `pclk` cycle with `apb_pslverr` and read data 0 (`eco/rtl4.patch`, ID version 0x04;
`doc/spec.rst`, section Resets). The top is laid out anew from the patched RTL by the stages of the 1.1 GHz grade,
in the same outline and ports, and the tile is the grade's, unchanged. One layout serves both clocks: `make signoff`
builds both levels from the RTL and signs the same GDS off at 909 ps against the 1.1 GHz grade's limits and at
1,000 ps against the 1.0 GHz limits, both with the release bars, and runs the project's own checks. Its record is
`runs/release_1_5.rst`.

![Routed cluster](doc/images/cluster_1100mhz.png)

The routed cluster of release 1.5: the L-shaped top with its north-east ninth notched out for the NoC router stop,
and the eight tiles in a 3×3 grid without that cell. The operand and result ports stand on the notch's two inner
edges, APB and test ports on the south edge. Over each tile the top has only M7, where the operand broadcast comes
down and each tile's result word climbs to its column head. The routed tile is `doc/images/tile_1100mhz.png`.

## Targets and results

Figures of the layout G6 and its whole sign-off runs, which the release run R8 repeated byte for byte, unless a run is named (`runs/runs.rst`). SS is 0.63 V and
100 °C with 5% OCV and 30 ps of setup uncertainty; hold is also timed at FF with 8 ps.

| target | limit | at 1.0 GHz | at 1.1 GHz (909 ps) | run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS, release bars | **PASS**, 28 checks | **PASS**, 28 checks | G6, R8 |
| top sign-off | SIGNOFF PASS, release bars | **PASS**, 29 checks | **PASS**, 29 checks | G6, R8 |
| setup, tile | ≥ 0 at SS, every mode | +101.0 ps | +39.0 ps | G6 |
| setup, top | ≥ 0 at SS, every mode | +103.3 ps | +12.3 ps | G6 |
| hold, tile / top | ≥ 0 at SS and FF | +11.0 / +7.5 ps at FF | +11.0 / +7.5 ps at FF | G6 |
| reset ports to their synchronizers | one cycle | +194.0 ps | +103.0 ps | G6 |
| flat timing, both levels | met, every mode, SS and FF | setup +100.1 ps (SS), hold +7.5 ps (FF) | setup +9.1 ps (SS), hold +7.5 ps (FF) | `make flat-timing-1000`, `make grade-flat-timing`, G6 |
| capture hold | ≥ 0 | not run | +7.5 ps, crossings +33.9 ps | `make grade-capture-hold`, G6 |
| skew across tile edges | within 30 ps at SS and FF | not run | **missed**: −14.2 to +34.7 ps at SS (tiles 4 and 5 at +30.7 and +34.7), −23.3 to +10.1 ps at FF | `make grade-edge-skew`, G6 |
| clock, tile | insertion, skew | 231.6 ps, 19.1 ps | 231.6 ps, 19.1 ps | G6 |
| clock, top | mean arrival at SS, skew | 654.6 ps, 63.5 ps | 654.6 ps, 63.5 ps | G6 |
| SLVT share | ≤ 32% of cells | tile 2.3%, top 21.3% | the same cells | `make grade-vt-share`, G6 |
| outline and ports | release 1.3's | tile 159.408 × 159.84 µm and its 438 pins, the top's L and its 721 ports, to the database unit | the same | `make grade-pins`, G6 |
| macro input setup slack | ≥ 50 ps at SS, collars in | not run | 264.9 ps | `make grade-tile-targets`, G6 |
| read address to array edge, port to bank write | ≤ 5 and ≤ 6 cycles | 5, 5 | 5, 5 | `make grade-tile-targets`, G6 |
| scan chains | 6 a tile, 4 at the top, ≤ 1,600 flops | 52 chains, longest 1,570; all shift through the routed netlists | the same | `make grade-scan-chains grade-scan`, G6 |
| spare reach | a spare within 30 µm, each kind within 60 µm | tile 26.5 / 51.1 µm, top 28.7 / 55.7 µm | the same | `make grade-reach`, G6 |
| equivalence | routed netlists equal to the RTL | proved at both levels, `scan_en` low | the same | `make grade-tile-equiv grade-cluster-equiv`, G6 |
| static IR drop | tile 1.0%, top 2.0%, sum 3% | 0.38%, 1.89% | 0.42%, 1.89%, sum 2.30% | `make grade-ir-sum`, G6 |
| power | (macros at 4 and 7 mW at 1.0 GHz) | tile 89.9 mW, top 742.3 mW | tile 98.8 mW, top 815.1 mW | G6 |
| step at four columns, March C- | ≤ 9,000 and ≤ 12,000 cycles | 8,217 and 2,729 | 8,217 and 2,689 | bench, G6 |
| cells | tile ≤ 54,000, top ≤ 24,000 synthesized | 25,406 / 15,208 | the same | G6 |
| utilization | tile 54% | 54.7% | the same | G6 |
| DRC, LVS | clean | clean; DRC on 52 of the tile's 256 windows and 627 of the top's | the same | G6, `make grade-drc-windows` |
| coverage, mutants | 90%; 85% and 70% | tile 100% / 99.5%, top 99.0% / 97.5%; mutants 96.7% / 100% at both levels | the same | G6 |
| reset cases | every pulse width, last-cycle APB access | rst_n pulses over 0 to 4 edges, APB access hit in its last cycle: pass; each fails on its fault | the same | bench `reset_core`, `reset_apb`; `make bench4-selftest` |

## Building and checking

The project needs, installed: the `signoff` command (the project's sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions. Everything that names those
four tools stands in `tools/`.

    make ci              # the landing checks, as CI runs them
    make signoff         # release 1.5: both levels from RTL to GDS, signed off at 909 and 1,000 ps, own checks, views
    make handoff-1100    # release 1.5's views, in build/handoff_1100mhz
    make grade-pictures  # the pictures of both levels
    make tile-final      # release 1.0's tile from RTL to GDS, whose stages the current flow reuses
    make cluster         # release 1.0's top through placement, with that tile's views

`make ci` runs the functional sign-off of the tile and of release 1.5's top (lock, design, bench, coverage), the
bench's reset cases on 14 faulty copies (`bench4-selftest`), the mutant checks of both levels on one core (at more
cores the sign-off command can start a bench run's script while another of its threads still holds the file open,
and the run then stops with "Text file busy"), the early sign-off of the grade's synthesized tile, and beside them
release 1.0's tile through placement with its floorplan, scan and stage checks, the equivalence of the placed tile
and of the synthesized top with the RTL, the early sign-off of both of that release's levels and its top through
placement.

`make signoff` runs the sign-off command on the tile and the top at both clocks (`signoff/tile_1100mhz.toml`,
`cluster_1100mhz.toml`, `tile_1000mhz.toml`, `cluster_1000mhz.toml`) and the project's own checks with their
self-tests: equivalence of both routed netlists with the RTL, the chain rules and scan shift through the 52
chains, the march on the routed netlists, the four-state reset check, pins, the 909 ps bounds in every mode, the
floorplan and routed targets, the spares' reach, the SLVT share, the skew across tile edges, flat timing of both
levels at 909 ps (`grade-flat-timing`) and at 1,000 ps (`flat-timing-1000`), capture hold, the IR sum, the clock
figures, the DRC windows and every hand-off view with its read-back (`handoff-1100`). The hand-off writes GDS,
LEF, Liberty at SS, FF and TT, netlists, SPEF, SDC of each mode at 909 ps, the scan chain and spare lists and a
manifest for each level (`doc/integration.rst`); at 1.0 GHz the same views are used with the mode files in
`constraints/tile` and `constraints/cluster`.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the floorplan
derivation in `doc/floorplan.rst`, the design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Earlier releases

| release | tag, commit | what it is | record |
|---|---|---|---|
| 1.4 | `v1.4`, 0593359 | the 1.1 GHz grade of release 1.3, laid out anew at both levels (ID 0x03) | `runs/release_1_4.rst` |
| 1.3 | `v1.3`, 1be4def | the MBIST controller on the synchronized `mbist_mode` (ID 0x03), a metal-only change of release 1.2's top | `runs/release_1_3.rst` |
| 1.2 | `v1.2`, fb7c9f0 | spare cells in both levels, release 1.1's registers on the scan chains | `runs/release_1_2.rst` |
| 1.1 | `v1.1`, b6dd1b6 | the operand port refuses lines during memory test (ID 0x02) | `runs/release_1_1.rst` |
| 1.0 | `v1.0`, 7e14cf6 | both levels at 1.0 GHz (ID 0x01) | `runs/release_1_0.rst` |

**Release 1.3's top and release 1.4's top lack release 1.5's reset gating** and are no longer handed over.
Release 1.3's top is release 1.0's layout with three later changes made on the routed database, and release 1.5
replaces it with the new layout above. The scripts and patches of those changes (`flow/eco1.mk`, `flow/eco2*.mk`,
`flow/eco3*.mk` and the stage files they name) stay in the tree, outside `make signoff` and CI; `eco/rtl.patch` to
`eco/bench3.patch` stay in the build as part of the current sources. They run at commit 0593359 (tag `v1.4`),
where `make signoff` builds releases 1.0 to 1.3 and signs off release 1.3 and `make signoff-1100` builds release
1.4. Here the first is kept as `make signoff-1.3`, not run at this commit, and `make signoff-1100` builds release
1.5's layouts and signs them off at 909 ps alone.

## Open

- `make signoff` from a clean clone (run R8, 27e1b81, 5,852 s) rebuilt both levels byte for byte, and all four
  sign-off runs end SIGNOFF PASS with the release bars; 52 of its 53 targets pass, and `grade-edge-skew` fails as
  below. The design is therefore not signed off against every own target (`runs/release_1_5.rst`).
- The top's layout came out with 4,430 hold buffers and 21.3% of its cells in SLVT, against release 1.4's 3,666
  and 7.8%, most of the SLVT cells in the repair's inverter pairs and slew buffers; the sign-off reads 0.10 mW of
  leakage at TT in the top's own cells. The layout was not tuned further once it signed off.
- The skew across tile edges misses the clock plan's 30 ps at SS for tiles 4 and 5 (+30.7 and +34.7 ps), listed in
  `signoff/pending`. Flat timing passes across those edges with over 200 ps of setup and 30 ps of hold. Raising
  their leaf buffers reached about +29 ps in a trial on the sign-off parasitics, and the buffer they share above
  also clocks about 400 of the top's registers, so no change was made.
- The views handed over are written with the 909 ps mode files; at 1.0 GHz the chip team takes the mode files in
  `constraints/`. The project's own checks besides flat timing run at 909 ps only, where every bound is tighter
  than at 1,000 ps; the 1,000 ps sign-off runs cover the rest at that clock.
- A `presetn` pulse that spans no `pclk` edge, during an access that the master goes on holding, lets the slave
  take the held access again once out of reset, so a write there can take effect twice. The interface allows a
  write in progress at `presetn` to take effect at most once; the bench's master sees `presetn` only at `pclk`
  edges and the case is not checked.
- The bench accepts `op_ready` rising at the 7th or the 8th edge after the release, as the specification does, and
  drives each short reset pulse at one phase of the clock.
- CI takes about 23 to 26 minutes against an aim of 20 (25 min 28 s at 27e1b81 beside R8, `runs/ci_time.rst`); the mutant
  checks run on one core.
- The IR figure holds for 16 µm bump pads, an assumption on the die's bump plan that the plan does not state.
- DRC runs on a sample of windows at each level (`make grade-drc-windows` states the share); sign-off does not
  judge the markers that stock blocks break too.
- The cluster's Liberty views leave out the constraints' path exceptions with `-through` or `-to` (the model
  writer's own warning), and `mbist_mode` has no arc in them.
- The tiles read `mbist_mode` at their collars without a synchronizer, as the plan keeps it. The host must hold the
  pin high at least 4 cycles and, after a fall that stops a run, low at least 530 cycles.
- The equivalence proofs go against the RTL, not register by register against the synthesis.
- A rebuilt GDS differs from an earlier build of the same DEF in its header's write time; DEFs, netlists and
  abstracts rebuild byte for byte.
- Mutants that survive the benches (`runs/mutants.rst`): in the tile, the array clock gate's test enable inverted,
  which moves only the idle edges of the array clock; in the top, the MBIST controller's done flag of tile 1
  inverted, which no input the specification allows shows, since every tile runs each march element for the same
  count.
