Runs
====

One row a run that reached a stage worth recording. Slack is at the SS corner
with 5% OCV and 30 ps of setup uncertainty, hold at the FF corner, both in ps.
Placement rows have ideal clocks. Figures of the whole sign-off runs come from
their report.json.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - T1
     - bb85ca7
     - tile
     - placement
     - −24.7
     - −129.5
     - −5.0 (no tree)
     - not routed
     - not routed
     - 25,092 cells synthesized, 53.6%
     - :doc:`tile_first_synthesis`, :doc:`tile_reset_pin`
   * - T2
     - da873f9
     - tile
     - placement
     - +54.2
     - 0
     - −5.0 (no tree)
     - not routed
     - not routed
     - 25,070 cells synthesized
     - :doc:`tile_reset_pin`
   * - T3
     - da873f9
     - tile
     - GDS
     - +24.2
     - 0
     - +11.3
     - 0
     - 0
     - 54.4%
     - :doc:`tile_first_signoff`
   * - C1
     - 10e8cb7
     - cluster
     - placement, stopped by its stage check
     - −3214.5
     - −346,137
     - +7.7
     - not routed
     - not routed
     - 15,660 logic cells
     - :doc:`cluster_clock_mux`
   * - C2
     - 6b6a04c
     - cluster
     - placement
     - −612.1
     - −55,597.8
     - +7.7
     - not routed
     - not routed
     - 15,874 cells synthesized
     - :doc:`cluster_clock_mux`
   * - C3
     - 41c9702
     - cluster
     - placement
     - −225.3
     - −5,978.5
     - +12.6
     - not routed
     - not routed
     - 15,065 cells synthesized, 6,282 registers
     - :doc:`cluster_router`
   * - C4
     - ecf9401
     - cluster
     - placement
     - −38.5
     - −112.6
     - +12.5
     - not routed
     - not routed
     - 15,065 cells synthesized
     - :doc:`cluster_router`
   * - T4
     - 853fab3
     - tile
     - GDS, whole sign-off
     - +52.8
     - 0
     - +10.0
     - 0
     - 0
     - 54.26%
     - :doc:`tile_closing`
   * - T5
     - c345531
     - tile
     - whole sign-off, PASS
     - +52.8
     - 0
     - +10.0
     - 0
     - 0
     - 54.26%
     - :doc:`tile_closing`
   * - C5
     - 5692128
     - cluster
     - GDS (routed with overflow)
     - +27.2
     - 0
     - −2.2 (at SS; +6.4 at FF)
     - 4,274
     - 1,846
     - 70.1%
     - :doc:`cluster_first_route`
   * - C6
     - 5692128
     - cluster
     - whole sign-off run ``cluster-full1`` (stopped by the end of the session)
     - met in every mode
     - 0
     - −3.1 (at SS, ``scan_in[48]``)
     - 4,274
     - 589 markers, 117 LVS shorts
     - 70.1%
     - :doc:`cluster_first_route`
   * - C7
     - 826a355
     - cluster
     - global route, stopped on overflow
     - +7.9 (tree)
     - 0
     - +10.0
     - worst 149%
     - not routed
     - 69.7%
     - :doc:`cluster_second_route`
   * - C9
     - 6a62173
     - cluster
     - global route, stopped on overflow
     - +7.8 (tree)
     - 0
     - +10.6
     - worst 146%
     - not routed
     - 69.9%
     - :doc:`cluster_second_route`
   * - C10
     - e441402
     - cluster
     - detailed route, stopped
     - +2.7 (tree)
     - 0
     - +11.6
     - 0, then 4,178 after hold repair
     - stopped
     - 69.9%
     - :doc:`cluster_second_route`
   * - C11
     - ed7f02b
     - cluster
     - GDS
     - +5.2
     - 0
     - −13.0 (shift, FF)
     - 0
     - 0 (1,062 against the notch)
     - 69.9%
     - :doc:`cluster_second_route`
   * - C11 sign-off
     - 52ffcce (layout ed7f02b)
     - cluster
     - whole sign-off run ``cluster-full2`` on C11 before its ECO round
     - met in every mode
     - 0
     - met in every mode
     - 0
     - routing clean; DRC 52,868 V6 spacing markers in the grid's vias
     - 69.9%
     - :doc:`cluster_second_route`
   * - C12 to C15
     - 5e62aef to 5dbca9d
     - cluster
     - ECO rounds on the routed top, judged by sign-off's slack, clocks and electrical checks
     - +1.3 to +5.6
     - 0
     - +5.6 to +8.8
     - 0
     - 0
     - 69.9%
     - :doc:`cluster_second_route`
   * - C16
     - (V6 cut pitch on the whole stack)
     - cluster
     - detailed route, stopped at 639 markers after 24 rounds
     - +12.2 (tree)
     - 0
     - +12.0
     - 0
     - 639
     - 69.9%
     - :doc:`cluster_second_route`
   * - T6
     - 52ffcce (tile stages 853fab3)
     - tile
     - whole sign-off, PASS, on the tile's GDS as merged into the top
     - +52.8
     - 0
     - +10.0
     - 0
     - 0
     - 54.26%
     - :doc:`tile_closing`
   * - C17
     - acd4267
     - cluster
     - GDS after the ECO round
     - +3.5
     - 0
     - +5.2
     - 0
     - 0 (1,062 against the notch)
     - 69.9%
     - :doc:`cluster_second_route`
   * - C17 sign-off
     - cd07b27 (layout acd4267)
     - cluster
     - whole sign-off run ``cluster-full3``, stopped in its DRC check
     - met in every mode
     - 0
     - met in every mode
     - 0
     - routing and LVS pass; slew 6 pins over; IR 7.07% / 7.36%
     - 69.9%
     - :doc:`cluster_second_route`
   * - C18
     - 769fb8a
     - cluster
     - ECO round with 40% of the slew limit in hand, judged by a partial run
     - +4.1
     - 0
     - +5.1
     - 0
     - slew 3 pins over
     - 
     - :doc:`cluster_second_route`
   * - C19
     - fe80446
     - cluster
     - GDS with the 9 µm mesh; partial run, then the whole run ``cluster-full4``
     - +1.5
     - 0
     - +6.0
     - 0
     - slew 2 pins over; IR 3.59% / 3.53%
     - 69.9%
     - :doc:`cluster_second_route`
   * - C19 sign-off
     - fe80446
     - cluster
     - whole sign-off run ``cluster-full4``, FAIL: 27 checks pass, slew and IR fail
     - +18.2
     - 0
     - +7.0
     - 0
     - DRC, LVS and routing pass; slew 2 pins over; IR 3.59% / 3.53%
     - 69.9%
     - :doc:`cluster_second_route`
   * - C20
     - 47d57bc without the second round's setup repair (not committed)
     - cluster
     - GDS with the 6.43 µm mesh, centre straps and 16 µm pads; second ECO round for slew only; partial run
       ``try-c20``
     - −30.4
     - −38.9
     - +1.7
     - 0
     - slew passes; IR 1.71% / 1.40%
     - 69.9%
     - :doc:`cluster_supply_and_slew`
   * - C21
     - 47d57bc
     - cluster
     - GDS; second ECO round with setup repair on the coupled extraction; partial run ``try-c21``
     - +19.0
     - 0
     - +1.7
     - 0
     - slew passes
     - 69.9%
     - :doc:`cluster_supply_and_slew`
   * - C21 sign-off
     - 47d57bc
     - cluster
     - whole sign-off run ``cluster-full5``, SIGNOFF PASS: 29 checks pass
     - +19.0
     - 0
     - +1.7
     - 0
     - DRC, LVS, routing, slew pass; IR 1.71% / 1.40%
     - 69.9%
     - :doc:`cluster_supply_and_slew`
   * - C22
     - ab4a271
     - cluster
     - GDS; second ECO round also repairs hold at the ends under 5 ps; partial run ``try-c22``
     - +19.0
     - 0
     - +8.4
     - 0
     - slew passes
     - 69.9%
     - :doc:`cluster_supply_and_slew`
   * - C22 sign-off
     - ab4a271
     - cluster
     - whole sign-off run ``cluster-full6``, SIGNOFF PASS: 29 checks pass
     - +19.0
     - 0
     - +8.4
     - 0
     - DRC, LVS, routing, slew pass; IR 1.71% / 1.40%
     - 69.9%
     - :doc:`cluster_supply_and_slew`
   * - R1
     - ef90ea5
     - both
     - ``make signoff`` from clean: both levels to GDS; tile SIGNOFF PASS; top's sign-off FAIL (levels, record: started before the tile's run had written), so the hand-off manifest failed too; every other own check passes
     - +52.8 / +19.0
     - 0
     - +10.0 / +8.4
     - 0
     - DRC passes at both levels
     - 54.3% / 69.9%
     - :doc:`release_1_0`
   * - R2
     - 7e14cf6
     - both
     - release 1.0: ``make signoff`` from clean, both whole sign-off runs SIGNOFF PASS with the release bars (29 and 30 checks), 29 of 29 targets pass
     - +52.8 / +19.0
     - 0
     - +10.0 / +8.4
     - 0
     - DRC, LVS, routing pass; IR 0.47% / 1.71%
     - 54.3% / 69.9%
     - :doc:`release_1_0`
   * - K7
     - before 2cde119
     - top, release 1.1
     - ECO stage: the changed registers' whole cones copied, held routing; partial sign-off
     - +40.9 (flow); −1.1 (sign-off)
     -
     - +8.8 (flow)
     - 0
     - 0
     - 642 cells added, 584 swept
     - :doc:`release_1_1`
   * - K12
     - before 2cde119
     - top, release 1.1
     - ECO stage with repeaters kept and the repair's hook; partial sign-off: slack passes, slew on 42 pins fails
     - +42.7 (flow)
     -
     - +9.4 (flow)
     - 0
     - 0
     - 645 added, 564 swept
     - :doc:`release_1_1`
   * - K17
     - 2cde119
     - top, release 1.1
     - ECO stage with routed clock pins and taps for wide nets; partial sign-off of 11 checks passes
     - +46.2 (flow); +16.5 (sign-off)
     - 0
     - +8.8 (flow); +6.7 (sign-off)
     - 0
     - 0
     - 765 added, 556 swept
     - :doc:`release_1_1`
   * - K18
     - 4f3e478
     - top, release 1.1
     - whole sign-off of K17's layout (``signoff/cluster_eco1.toml``, ``--record``): SIGNOFF PASS, 30 checks, 1,922 s
     - +16.5
     - 0
     - +6.7
     - 0
     - DRC, LVS, routing pass; IR 1.71%
     - 69.9%
     - :doc:`release_1_1`
   * - R3
     - b6dd1b6
     - both
     - release 1.1: ``make signoff`` from clean, release 1.0 rebuilt byte for byte, the change applied and proved; tile and changed top SIGNOFF PASS with the release bars (29 and 31 checks), 32 of 32 targets pass
     - +52.8 / +16.5
     - 0
     - +10.0 / +6.7
     - 0
     - DRC, LVS, routing pass; IR 0.47% / 1.71%
     - 54.3% / 69.9%
     - :doc:`release_1_1`
   * - DRC draws
     - 40a6b18
     - both
     - partial runs ``tile.drc-seed2``, ``tile.drc-seed3``, ``cluster.drc-seed2``, ``cluster.drc-seed3`` on the layouts of T6 and C22
     -
     -
     -
     -
     - no judged marker in any draw
     -
     - :doc:`drc_draws`
   * - DRC draw 1.1
     - 85526f6
     - top, release 1.1
     - partial run ``signoff_eco1_drc_seed2`` (``--only drc --seed 2``) on the layout of K17 and R3
     -
     -
     -
     -
     - no judged marker
     -
     - :doc:`drc_draws`
   * - S1 to S13
     - working trees from 16151ec
     - both, release 1.2
     - trial layouts of the spare change (``make tile-eco2-final``, ``eco2-final``), judged on the flow's extraction; S10's whole sign-off of the top failed electrical on two slew pins
     - +11.4 to +32.0 (top)
     - 0
     - +2.6 to +9.3 (top)
     - S3: overflow on M2 to M4
     - up to 5 router markers (S1, S11)
     - 
     - :doc:`release_1_2`
   * - S14
     - fb7c9f0
     - both, release 1.2
     - release layouts: 406 new cells in the tile, 724 in the top, 3 removed; every cell within 30 µm of a spare and 60 µm of each kind of the kit
     - +43.1 / +31.6 (flow)
     - 0
     - +9.7 / +8.8 (flow)
     - 0
     - 0 router markers of the change
     - 1.23% / 2.10% spares
     - :doc:`release_1_2`
   * - S15
     - fb7c9f0
     - both, release 1.2
     - whole sign-off of S14's layouts, tile then top (``signoff/tile_eco2.toml``, ``cluster_eco2.toml``, ``--record``): SIGNOFF PASS, 29 and 30 checks
     - +52.9 / +17.0
     - 0
     - +10.0 / +7.2
     - 0
     - DRC, LVS, routing pass; IR 0.47% / 1.71%
     - 54.5% / 69.9%
     - :doc:`release_1_2`
   * - R4
     - fb7c9f0
     - both
     - release 1.2: ``make signoff`` from clean, releases 1.0 and 1.1 rebuilt byte for byte, release 1.2 applied and proved at both levels; tile and top SIGNOFF PASS with the release bars (29 and 30 checks), 44 of 44 targets pass, 4,949 s
     - +52.9 / +17.0
     - 0
     - +10.0 / +7.2
     - 0
     - DRC, LVS, routing pass; IR 0.47% / 1.71%
     - 54.5% / 69.9%
     - :doc:`release_1_2`
   * - S16
     - aaae6f7
     - both, release 1.2
     - partial run ``--only frozen`` on R4's layouts with ``logic`` kept, and M5 and M6 at the tile: the tile passes (10 of 10 items), the top fails logic on the 135 registers that the renamed scan flops feed
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_2`
   * - DRC draws 1.2
     - fb7c9f0
     - tile, release 1.2
     - partial runs ``tile_eco2.drc-seed2`` and ``tile_eco2.drc-seed3`` (``--only drc``) on S14's tile
     -
     -
     -
     -
     - no judged marker
     -
     - :doc:`drc_draws`
   * - E1
     - fbd6ac8
     - top, release 1.3
     - metal-only change on five spares, mapped by random patterns; partial run ``--only timing,frozen``: frozen passes (18 nets rerouted); the equivalence check fails at ``apb_prdata[8]`` and the reach check on the OA22
     - +8.2
     - 0
     - +7.2
     - 0
     - not run
     - 69.9%
     - :doc:`release_1_3`
   * - E3
     - f16cca5
     - top, release 1.3
     - six spares, every candidate proved; partial run ``--only timing,frozen,goals``: frozen and slack pass, 19 nets rerouted
     - +11.2
     - 0
     - +7.2
     - 0
     - not run
     - 69.9%
     - :doc:`release_1_3`
   * - E4
     - 637cbe6
     - top, release 1.3
     - whole sign-off of E3's layout (``signoff/cluster_eco3.toml``, ``--record``) on the tile's run of the same GDS: SIGNOFF PASS, 30 checks
     - +11.2
     - 0
     - +7.2
     - 0
     - DRC, LVS, routing pass; IR 1.71%
     - 69.9%
     - :doc:`release_1_3`
   * - R5
     - 1be4def
     - both
     - release 1.3: ``make signoff`` from clean, releases 1.0 to 1.2 rebuilt byte for byte, release 1.3 applied on spares and proved; tile and top SIGNOFF PASS with the release bars (29 and 30 checks), 50 of 50 targets pass, 3,863 s
     - +52.9 / +11.2
     - 0
     - +10.0 / +7.2
     - 0
     - DRC, LVS, routing pass; IR 0.47% / 1.71%
     - 54.5% / 69.9%
     - :doc:`release_1_3`
   * - DRC draws 1.3
     - 0883b6a
     - top, release 1.3
     - partial run ``cluster_eco3.drc-seed2`` (``--only drc``) on E3's top: 578 windows placed, with the default draw 21 of the change's 33 grid squares
     -
     -
     -
     -
     - no judged marker
     -
     - :doc:`drc_draws`
   * - G1
     - 5d21391
     - both, 1.1 GHz grade
     - both levels anew at 909 ps; partial run of the top (``--only slack,electrical``) and the tile's whole run (SIGNOFF PASS but for the record)
     - +33.9 / +12.2
     - 0
     - +8.6 / +5.7
     - 0
     - not run at the top
     - 54.6% / not run
     - :doc:`release_1_4`
   * - G2, G3
     - (settings not kept)
     - both, 1.1 GHz grade
     - SLVT clock trees at both levels and at the tile alone, stopped at routing: the top's tree came later and the reset bound failed by 19.1 and 43.5 ps at the clock stage
     - −19.1 / −43.5 (clock stage)
     -
     -
     -
     -
     -
     - :doc:`release_1_4`
   * - G5
     - 5a90ac2
     - both, 1.1 GHz grade
     - the review's fixes (tile's pins at 290 ps, decaps out of SLVT, slew round, islands at 46 µm at the top); whole runs ``tile_1100mhz`` and ``cluster_1100mhz`` with ``--record``: SIGNOFF PASS, 28 and 29 checks
     - +39.0 / +14.2
     - 0
     - +11.0 / +3.4
     - 0
     - DRC, LVS, routing pass; IR 0.42% / 1.89%
     - 54.7% / 70.0%
     - :doc:`release_1_4`
   * - L6
     - c860660
     - both, releases 1.0 to 1.3
     - the layouts of releases 1.0 to 1.3 from a clean clone (``make tile-final`` to ``eco3-final``): DEFs 003d234f, bed25295, 4cd6fa16, 2d6c5b94, 3df2c34a and 93721736, the same as R5's
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_4`
   * - R6
     - 5a90ac2
     - both, 1.1 GHz grade
     - ``make signoff-1100`` from a clean clone, 4,999 s: tile and top SIGNOFF PASS with the release bars (28 and 29 checks, records met), 47 of 49 targets; ``grade-vt-share`` (a race over the sources' stamp) and ``handoff-1100-selftest`` (read release 1.0's tile build) failed, both mended after
     - +39.0 / +14.2
     - 0
     - +11.0 / +3.4
     - 0
     - DRC, LVS, routing pass; IR 0.42% / 1.89%
     - 54.7% / 70.0%
     - :doc:`release_1_4`
   * - R7
     - 6bdfa0f
     - both, 1.1 GHz grade
     - ``make signoff-1100`` from a clean clone, 5,247 s: tile and top SIGNOFF PASS with the release bars, 48 of 49 targets; ``handoff-1100-selftest`` failed as in R6 and passed in the same clone at ef688ee
     - +39.0 / +14.2
     - 0
     - +11.0 / +3.4
     - 0
     - DRC, LVS, routing pass; IR 0.42% / 1.89%
     - 54.7% / 70.0%
     - :doc:`release_1_4`
   * - G6
     - 363afd8
     - both, release 1.5
     - the top anew from the patched RTL by the grade's stages, the tile release 1.4's; whole runs ``tile_1100mhz``, ``tile_1000mhz``, ``cluster_1100mhz`` and ``cluster_1000mhz`` with ``--record``: SIGNOFF PASS, 28 and 29 checks; ``grade-edge-skew`` fails at SS (tiles 4 and 5 at +30.7 and +34.7 ps)
     - +39.0 / +12.3 at 909 ps, +101.0 / +103.3 at 1,000 ps
     - 0
     - +11.0 / +7.5
     - 0
     - DRC, LVS, routing pass; IR 0.42% / 1.89%
     - 54.7% / 69.9%
     - :doc:`release_1_5`
   * - R8
     - 27e1b81
     - both, release 1.5
     - ``make signoff`` from a clean clone, 5,852 s: DEFs f809933a and b0ef6fc8 as G6; four whole runs SIGNOFF PASS with the release bars and the record met; 52 of 53 targets, ``grade-edge-skew`` failing as in G6
     - +39.0 / +12.3 at 909 ps, +101.0 / +103.3 at 1,000 ps
     - 0
     - +11.0 / +7.5
     - 0
     - DRC, LVS, routing pass; IR 0.42% / 1.89%
     - 54.7% / 69.9%
     - :doc:`release_1_5`
