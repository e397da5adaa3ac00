=================
Integration notes
=================

The cluster is delivered as one hardened block, ``tct_cluster``, that holds
eight copies of the hardened tile ``tct_tile``. The die places 16 clusters.
Each cluster is an L-shaped block whose north-east ninth is left free for the
die's NoC router stop. The router stop meets the operand port on the notch's
south inner edge and the result port on its west inner edge. ``clk`` and
``rst_n`` enter at the notch's inner corner, and the APB and test ports stand
on the south edge. Ports, registers and their behaviour are given in the
port and register reference, and sizes in the floorplan.

Hand-off views
==============

``make handoff`` builds every view of both levels from the routed databases
into ``build/handoff/tile/`` and ``build/handoff/cluster/`` (planned). Both
levels are delivered, so that the chip team can time the cluster flat or
with the tile as an abstract.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Cluster
   * - GDS
     - ``tct_tile.gds``
     - ``tct_cluster.gds``, with the tile GDS merged in
   * - LEF abstract
     - ``tct_tile.lef``, with pins on M3 and M5 along the south edge, supply pins
       on the M6 straps, M1 to M6 obstructed
     - ``tct_cluster.lef``, with pins on the notch edges and the south edge,
       supply pins on the M9 mesh, M1 to M9 obstructed over the L only (the
       notch and the bump layer above M9 are left open)
   * - Liberty
     - ``tct_tile_ss.lib`` and ``tct_tile_ff.lib``, timing at SS and FF from the
       extracted tile, with the tile's clock insertion delay
     - ``tct_cluster_ss.lib``, ``tct_cluster_ff.lib`` and ``tct_cluster_tt.lib``,
       each written in a session with that corner alone, from the final layout
       extracted as sign-off extracts it, without the constraints' driving
       cell; they leave out path exceptions with ``-through`` or ``-to``
   * - Netlist
     - ``tct_tile.v``, with scan chains stitched
     - ``tct_cluster.v``, with the tile as a module reference
   * - SPEF
     - ``tct_tile.spef`` at the SS and FF corners
     - ``tct_cluster.spef`` at the SS and FF corners
   * - SDC
     - ``func.sdc``, ``mbist.sdc``, ``shift.sdc``
     - ``func.sdc``, ``mbist.sdc``, ``shift.sdc``

The kit's ``fakeram_256x64`` and ``fakeram_256x128`` macros have no layout in
the PDK, so their cells are empty in the GDS and their Liberty is a
typical-only model at 0.70 V and 25 C. Every figure on a macro path is
therefore an estimate.

The routed top of run C22 has no routing marker of its own, is merged with
the tiles' GDS and passes its whole sign-off run (``cluster-full6``). Its
abstract and timing views are written by ``make cluster-handoff`` into
``build/cluster/handoff``.

Pins
====

The pin positions below are those of the routed top of runs C19 to C22 (the
same in each), in µm from
the south-west corner of the box (531.792 × 571.32 µm). The notch's inner
corner stands at (354.672, 381.24) µm. Supply pins are the M9 straps of the
mesh.

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - Edge
     - Position
   * - ``clk``
     - M5
     - notch's south inner edge
     - x = 356.988
   * - ``op_valid``, ``op_ready``, ``op_head``, ``op_data``
     - M5
     - notch's south inner edge
     - x = 357.660 to 529.452
   * - ``rst_n``
     - M4
     - notch's west inner edge
     - y = 383.580
   * - ``res_*``
     - M4
     - notch's west inner edge
     - y = 384.252 to 568.956
   * - ``pclk``, ``presetn``, ``apb_*``
     - M3 and M5
     - south edge
     - x = 202.956 to 302.913, a 100 µm span centred under the middle tile
       column
   * - ``scan_in[48]`` to ``scan_in[51]``
     - M3 and M5
     - south edge
     - x = 2.025 to 2.124
   * - ``scan_out[48]`` to ``scan_out[51]``
     - M3 and M5
     - south edge
     - x = 265.905 to 266.337
   * - ``test_mode``, ``scan_en``, ``mbist_mode`` and the tiles' scan ports
     - M3 and M5
     - south edge
     - x = 2.025 to 499.788

The APB slave, the test clock mux and both ``presetn`` synchronizers stand in
the south margin beside the APB pins.

Port budgets
============

The budgets below are the time that the outside of the cluster takes from a
cycle. Router port budgets are counted from the mean clock arrival at the
cluster's port registers, and those registers stand within 30 ps of that
mean. The insertion delay of the cluster's clock tree therefore moves the
reference and does not take from the budget. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Inside the cluster
   * - ``op_valid``, ``op_head``, ``op_data``, ``op_ready``
     - ``clk``
     - 400 ps
     - 400 ps
     - Port register at the pins, ``op_ready`` gated by ``rst_n``
   * - ``res_*``
     - ``clk``
     - 400 ps (``res_ready``)
     - 400 ps
     - Output register at the pins, ``res_ready`` drives its hold enable,
       ``res_valid`` gated by ``rst_n``
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
     - Registered both ways
   * - ``scan_in``, ``scan_out``
     - ``clk``, shift mode
     - 2.75 ns
     - 2.75 ns
     - First and last flop of each chain
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - static
     - held
     -
     - Changed only while the cluster is idle
   * - ``rst_n``, ``presetn``
     - asynchronous
     -
     -
     - Three-flop synchronizers, assertion at once

The top's clock tree reaches its sinks in 465 to 755 ps at SS (run C5). The
insertion delay of ``clk`` to the port registers and their spread about the
mean are not reported yet.

Clocks and resets
=================

``clk`` runs at 1.0 GHz in the functional and MBIST modes and at 200 MHz in
shift mode. ``pclk`` runs at 100 MHz, asynchronous to ``clk``, and is not used
in shift mode. Both clocks must run while a reset is asserted. ``rst_n`` and
``presetn`` can be asserted asynchronously and alone. Their release is
synchronized inside the cluster. After ``rst_n`` rises, ``op_ready`` stays 0
for the first cycles while the reset reaches the tiles, and APB accesses end
with ``apb_pslverr`` until the APB side has seen the release.

BIST connection
===============

The memory BIST is run from APB, with no test port beyond ``mbist_mode``.

1. With the cluster idle, set ``mbist_mode`` to 1.
2. Write 1 to MBIST[0] (address 0x010).
3. Read MBIST until done (bit 1) is 1. Running (bit 0) is 1 until then.
4. Read any_fail (bit 2), and the fail bits in MBIST_FAIL0 to MBIST_FAIL2
   (0x014 to 0x01C).
5. With the cluster idle, set ``mbist_mode`` back to 0.

The run is March C- on all 80 macros at once: {w0}, up {r0, w1}, up {r1, w0},
down {r0, w1}, down {r1, w0}, {r0}. It takes 2,560 cycles of memory
operations plus the element round trips and the APB crossing, within 12,000
cycles (the count is given in the specification's Memory BIST section).
After a run every macro holds zeros, so the operands must be loaded again and
C must be written by an overwriting STEP before use.

Fail bit m of the 80-bit vector belongs to macro m = 10t + b, bank b of tile
t. MBIST_FAIL0 holds m = 0 to 31, MBIST_FAIL1 m = 32 to 63 and MBIST_FAIL2
bits [15:0] m = 64 to 79.

.. list-table::
   :header-rows: 1

   * - b
     - Macro
     - Use
   * - 0 to 3
     - ``fakeram_256x64``
     - operand banks of set 0
   * - 4 to 7
     - ``fakeram_256x64``
     - operand banks of set 1
   * - 8, 9
     - ``fakeram_256x128``
     - result banks 0 and 1

For example, a fault in result bank 1 of tile 5 sets m = 59, bit 27 of
MBIST_FAIL1.

Scan connection
===============

The cluster has 52 scan chains, ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Length
   * - n = 6t + c, n = 0 to 47
     - chain c (0 to 5) of tile t (0 to 7)
     - at most 1,600 flops
   * - 48 to 50
     - the top
     - 1,569 flops each (run C22)
   * - 51
     - the top
     - 1,567 flops (run C22)

Every chain shifts on ``clk`` at 200 MHz (5 ns). During shift,
``test_mode`` = 1, ``scan_en`` = 1 and ``mbist_mode`` = 0 are held, and
``rst_n`` and ``presetn`` are held at 1. The test clock mux then clocks the
APB slave from ``clk``, and the clock gates are held open by their test
enable, so ``pclk`` may stop. ``scan_in`` is sampled and ``scan_out`` launched
on the rising edge of ``clk`` with 2.75 ns of the 5 ns period outside the
cluster. The reset synchronizer flops have an asynchronous clear and are not
on any chain. Capture (``test_mode`` = 1, ``scan_en`` = 0) is not timed at
speed; its hold is checked by ``make capture-hold`` without the crossing
exceptions, and the routed top of run C22 meets it by 8.4 ps at FF. The
tile's chain lengths are given in the floorplan.

The top's four chains are stitched by the placed order and stay within the
1,600 flops of the specification. No chain of the top starts or ends on a
register of the APB slave, because the slave's port paths would then cross
clocks. The shift simulation of the 52 chains (``make cluster-scan``) passes
on the routed netlists of run C22 and the tile, and every scan input meets
hold at both corners.

Power
=====

The cluster has one supply, ``VDD`` and ``VSS``, with no power gating.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
   * - Tile
     - M6 straps
     - M1 and M2 rails, M5 straps (joined to the macros' M4 supply straps),
       M6 straps
   * - Cluster
     - M9 (and M8) mesh
     - M7 straps over the tiles where they join the tile's M6 straps, on each
       tile column's centre line and over the top's regions, M8 and M9 mesh of
       2 µm straps every 6.43 µm for each supply, fed at the die's bumps, VDD
       and VSS each on a 45 µm grid offset by half a pitch (the sites are in
       ``build/cluster/floorplan.bumps``, written by the floorplan)

The static IR drop limit of 3% per rail is shared, 1.0% to the tile and 2.0%
to the cluster. The tile's power and the cluster's estimate are given in the
floorplan. At the workload's activity the cluster draws about 739 mW,
each tile counted at the 89.6 mW of its own sign-off run.

The cluster's share holds only with bump pads of at least 16 µm across,
centred on the sites. Its sign-off takes each bump as a round 16 µm pad that
feeds the crossings of its supply's straps beneath it (five for most bumps),
and reads 1.71% on VDD and 1.40% on VSS (run C20). With each bump as one 2 µm
point the same grid dropped 2.23% and 2.20% (experiment E3 on run C19's
layout), over the share. The die's bump plan must therefore give pads of that
size at these sites, with vias from the pad to every M9 strap of its supply
that it covers; a smaller pad, or one that lands on fewer straps, needs the
drop worked out again.
