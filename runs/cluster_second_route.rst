Cluster, second route
=====================

Run C5 was routed with an overflow of 4,274 in the broadcast channel, east of
column 1's register. The first run of this series counted the wires that
crossed that stretch by where they came from. Of 896 nets in the overfull
gcells between x = 300 and 335 µm, 421 were the broadcast, 232 the landed
words of the lower tiles and 139 the north tile's own result word. The result
wires ran east along the channel and up the v-strip, round the north tile,
although m7 over the tile was free (151 guides crossed the middle of T7, 561
the middle of T3).

Three causes were found and mended one run at a time.

* The words of a column climbed in the 10 µm span of the result pins, which
  one word fills on m7. The words of the lower tiles now climb in spans of
  their own (2 to 26 µm and 90 to 114 µm from the tile's west edge), and their
  landing registers and their buffers in the column head stand in those spans
  (``flow/cluster/floorplan.tcl``).
* The repairs led wires that needed a sideways step over a tile round the tile
  through the v-strip, with their buffers there: bit 60 of T7's word had two
  repeaters at x = 337.5 µm. With every landing register and head buffer in
  its word's span, no wire over a tile needs a sideways step.
* The placement's repairs held the tiles' inputs and the wires over the tiles
  to 192 ps of slew against the 320 ps that Liberty allows, and put 9,676
  repeaters in, most of them in the broadcast channel. Without those cures
  (``tools/pnr_hooks.tcl``) it put in 5,030.

The top's ports got buffers (``flow_buffer_ports``), the mode and test nets
are repaired with the case analysis lifted in every mode, and global routing
no longer accepts overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Placed WNS
     - After the tree
     - Global route
   * - C7
     - 826a355
     - word spans (landing registers only), port buffers, constant nets
     - −285.6
     - +7.9, hold +10.0
     - overflow, worst 149% at (327.2, 352.3) µm
   * - C8
     - (wire estimate on M6)
     - wires estimated on M6 instead of the platform's average
     - −266.4, 9,676 repeaters
     - −113.1 (``rst_n``)
     - not run
   * - C9
     - 6a62173
     - no cures against switching neighbours
     - −119.5, 5,030 repeaters
     - +7.8, hold +10.6
     - overflow, worst 146% at (327.2, 365.9) µm
   * - C10
     - e441402
     - head buffers in the spans, south tiles' landing in the south margin
     - −118.0
     - +2.7, hold +11.6
     - no overflow; hold repair at a 10 ps margin then added 3,306 buffers
       and an overflow of 4,178; stopped in detailed routing
   * - C11
     - ed7f02b
     - apb side's ``rst_n`` synchronizer at the pin, hold after global
       routing only where ends miss
     - −5.0
     - +8.9, hold +10.9
     - no overflow (1,414 gcell edges over the adjusted capacity, all with
       free tracks)

Run C11 was routed in detail without a marker of its own: the router's last
count, 1,062, is exactly the pins on the notch's edges, which it reports
against the notch and cannot mend (sign-off's routing check leaves those
out). On extracted wires the flow read::

    scene SS       setup +5.25 ps   hold  -1.60 ps (scan_in[8] into tile 1)
    scene shift_FF setup           hold -13.00 ps (apb_pslverr and four apb_prdata outputs)

Moving the south tiles' landing registers to the south margin made the
tree's farthest register sinks 180 µm farther from the root at the notch, so
the tiles' clock pins came at 500 ps instead of 340 ps and the top's registers
at 858 ps instead of 668 ps. The ``rst_n`` budget of one cycle counts from
that mean, which leaves about 45 ps to the synchronizers beside the pin.

The hold misses go to an ECO round on the routed database
(``flow/cluster/eco.tcl``), which repairs only the ends that miss a 5 ps
margin, since a repair of every end took thousands of buffers.

Sign-off of run C11 and the ECO rounds
--------------------------------------

The whole sign-off run ``cluster-full2`` on run C11, before its ECO round,
passed every check but these::

    electrical  slew/func/SS: 279 pins over; worst u_collector.g_column[2].u_head.pair[177]/SE 0.4227 ns (at most 0.32)
    drc         rule/V6.S.1-2-3: 52868 of 'Min. spacing between V6 : 45nm' at (252.43, 536.76) in tct_cluster
    levels      tct_tile: no run of its own has judged this GDS

Routing, LVS, crossings, slack (setup and hold in every mode and corner),
clocks, IR drop and mutants passed, so their pending rows were dropped. The
tile's GDS had been written again after its sign-off run T5, so the tile was
signed off again on the GDS that the top merges (run T6, PASS).

The slew misses were on one scan enable branch of 276 pins in column 2's
head, driven by one BUFx24, and on long wires over the tiles. The ECO rounds,
each judged by sign-off's slack, clocks and electrical checks on a copy of
the layout:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO round
     - Flow timing after it
     - Sign-off
   * - C12
     - hold at the ends that miss 5 ps
     - +13.9, hold +5.6
     - slew 279 pins over, as before
   * - C13
     - slew with the case analysis lifted, setup, fanout limit of 64
     - +1.3, hold +8.7
     - slew 16 pins over, worst 0.365 ns on long wires over the tiles
   * - C14
     - slew with 30% of the limit in hand
     - +1.4, hold +8.8
     - slew 262 pins over: the scan enable branch was left whole again
   * - C15
     - fanout limit of 64 in every repair of the constant nets, from the
       tree on
     - +5.6, hold +5.9
     - electrical and slack pass

The V6 markers lie in the via stacks from the rails to the M7 straps, eight
cuts 34 nm apart under each 0.544 µm strap. A wider cut pitch for the whole
stack (run C16) also changed its lower vias; the placement changed with them
(−27.0 ps placed against −5.0 ps) and detailed routing stopped converging at
639 markers, most of them two long M7 shorts over T1. The floorplan now thins
out the V6 cuts alone, six 60 nm apart under the same pads, which left the
placement and the tree of run C15 as they were (run C17).

Sign-off of run C17 and the grid
--------------------------------

The whole run ``cluster-full3`` on run C17 passed every check that reported
but two, and was stopped in its DRC check to make room for the next run::

    electrical  slew/func/SS: 6 pins over; worst load_slew16991/A 0.33 ns (at most 0.32)
    ir          drop/VDD: 7.0729 % (at most 2), 49.5 mV at g_tile[0].u_tile
                drop/VSS: 7.3611 % (at most 2), 51.5 mV at g_tile[5].u_tile

The IR drop had passed in ``cluster-full2`` (1.82% in ``cluster-full1``)
only because the tiles counted with no power: sign-off takes a tile's power
from its own run on the same GDS, and only run T6 judged the GDS that the top
merges. With each tile at 89.6 mW the cluster draws 739 mW, 2.7 W/mm². M8
and M9 take straps of 2 µm at most, so the mesh now gives each supply a
2 µm strap every 9 µm instead of a 1.6 µm strap every 45 µm, and the bump
sites stay on their 45 µm grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Mesh
     - VDD drop
     - VSS drop
     - Slew over the limit at SS
   * - C17 (``cluster-full3``)
     - 1.6 µm every 45 µm
     - 7.07%
     - 7.36%
     - 6 pins, worst 0.33 ns
   * - C19 (partial run)
     - 2 µm every 9 µm
     - 3.59%
     - 3.53%
     - 2 pins, worst 0.355 ns

The mesh change moved the tree (−113.9 ps after it, against +6.8 ps in run
C17, on the synchronized APB reset to the register block) and the route, and
the ECO round brought setup to +1.5 ps and hold to +6.0 ps. The drop is still
over the cluster's 2.0%: what is left lies in the M7 straps over the tiles
and their vias into the tiles' M6 straps, and in each bump being taken as one
point at a strap crossing. A partial run with each bump taken instead as the
nine crossings of its supply's straps within ±9 µm, about an 18 µm pad (a
copy of the configuration, not committed), read 2.51% on VDD and 2.25% on
VSS, so the bump model alone does not close the gap either. The remaining slew misses are wires over the tiles
whose extracted slew the flow reads 30 to 40% lower than sign-off. At
``g_tile[3].u_tile/op_data[223]`` the flow reads 258.5 ps on a net with
52.6 fF of wire, most of it M7 over T3, where sign-off reads 355 ps; the ECO
round's repair, which aims at 192 ps there, left the net as it was. The cause
of the gap is not shown yet; one likely reading, not tested, is that the
flow's extraction leaves out the tiles' metal under those wires.

The whole run ``cluster-full4`` on run C19 (recorded in ``runs/signoff.csv``)
ends::

    SIGNOFF FAIL cluster (not signed off): 27 passed; failed: ir, electrical
    PASS  drc          3 of 3 items passed (the deck ran on 627 of the die's 3132 windows)
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.018188 hold_slack_ns=0.006975 power_mw=738.91 die_area_um2=3.0382e+05

The thinned V6 cuts pass DRC, and the levels check passes on run T6. The two
misses stand in ``signoff/pending``.
