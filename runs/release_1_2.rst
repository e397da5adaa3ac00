===========
Release 1.2
===========

Release 1.2 adds spare cells to both levels and puts release 1.1's three new
registers on the top's scan chains, as one base-layer change on the routed
layouts (the specification's section Release 1.2 and the floorplan's section
Spare cells). ``make tile-eco2-final`` places the tile's spares into release
1.0's routed tile, and ``make eco2-final`` places the top's spares and scan
flops into release 1.1's changed top (``flow/eco2/``, ``flow/tile/eco2*.tcl``,
``flow/cluster/eco2*.tcl``). The bench cases that release 1.1 left open are a
patch of their own, ``eco/bench2.patch``.

Trial runs
==========

The stages were worked out in trial runs S1 to S14 on the released routed
layouts of both levels, judged by the flow's own extraction and, from S6 on,
by the sign-off command's frozen check. Their logs were overwritten run by
run, so only the figures below, read from each run's reports when it ended,
are kept. A stage takes about 30 s at the tile and a minute at the top.

* The tile's first route (S1) left five router markers: two port nets whose
  wires lay over new cells were routed again and reached past the die's edge
  at their pins, and a held wire on M2 crossed a new flop's own M2 shapes.
  Clock and port nets now keep their wires, and no new cell may stand under
  them on M1 or M2. A held wire anywhere over a new flop is routed again. The
  route then closed with no marker.
* The abstract written from the changed tile differed from the release's (S2)
  only in the order of its pins, since a database read from DEF lists the
  supply pins first. The abstract is now compared pin by pin, and the
  release's file is the view, so the top reads the tile exactly as before.
* At the top, the database read from DEF had lost the floorplan's supply
  rules, so every new cell's supply pins stayed open. The nets on the tiles'
  pins, which lie on M5, could not be routed below M5 (GRT-0029), and the
  released nets in the router's and the collector's regions overflowed global
  routing on M2 to M4 (S3). The supply pins are joined by name again, nets on
  a macro's pins are held, and the top routes the change on M2 to M7.
* The top's setup slack fell from 32.0 to 21.7 ps (S4): a repeater's net with
  49 ps of setup slack (``load_slew16651``) was routed again beside a new
  island and lost 34 ps. Nets whose driver has less setup slack than a floor
  (100 ps at first) now keep their wires.
* Holding every net (S5) rerouted only the change's 93 nets and kept the
  top's setup at 32.0 ps, but legalization took spares up to 40.6 µm from
  their island, and the new scan input of frozen met hold by only 4.4 ps at
  FF. The slack floors were kept, and the new scan connections are repaired
  for hold with 15 ps in hand on placement estimates (two buffers).
* Swapping each register for a scan flop under its own name gave the frozen
  check three resized and three moved cells (S6). Each scan flop is now a new
  instance, named after the register with ``_scan``, and the plain register
  is removed: nothing of the start layout moves or changes size. The tie nets
  had taken the tie cells' names, which a netlist may not give twice.
* The first plan (islands every 30 µm, S7) left 7 cells of the top up to
  30.8 µm from a spare after legalization, and a review of the plan (DR-28 to
  DR-32) showed that the four-spare islands left cells of the top up to
  430 µm from a flop, XOR, AND-OR or OR-AND. The plan now puts islands with
  the whole kit within 52 µm of every cell and four-spare islands within
  26 µm, and ``make eco2-reach`` checks 30 µm to a spare and 60 µm to each
  kind of the kit on the final placement (S8 and on).
* With the two kinds of island, the top's setup slack fell to 11.4 ps (S9):
  the seven repeaters of one path from the APB slave to the register block
  (``u_apb_slave.address[4]`` to ``u_regs.access_address[4]``, 100.1 ps of
  slack) each had just over 100 ps at its driver, were all released, and lost
  89 ps together. The setup floor is now 250 ps.
* S10's whole sign-off run of the top (``--record``) failed electrical on two
  pins. The operand wire of ``g_tile[1].u_tile/op_data[86]`` read 0.3257 ns
  of slew against 0.3191 ns: its own wires were held, but a released net was
  routed beside it on M7 over the tile, and its wire capacitance rose from
  38.8 to 49.7 fF. The data input of stage[0]'s scan flop, 180 µm from its
  tap, read 0.331 ns against 0.32 ns. The run also read only the top's own
  power (22.9 mW), because the tile's sign-off had not judged its GDS when
  the top's run started, which ``make signoff`` avoids by running them one
  after the other.
* Keeping the change below M7 (S11) left five router markers, and closing M7
  over the tiles (S12) sent the released nets round the tiles, with 0.42 ns
  of slew at sign-off. The nets with wires on M7 are now held instead, and in
  the tile those on M5 and M6, which the tile can't route again on M2 to M4.
  From S13 on, the change's wires also keep a track clear of the clock wires
  on the tree's layers: a released net beside a collector clock net
  (``clknet_11_6_0_clk``) had added 7 fF to it and made its capture clock
  about 12 ps later, which flat timing read as +2.2 ps of hold on a scan path
  of S10's layout. With the clearance the flow's hold rose from 2.6 ps (S12)
  to 9.3 ps.
* S13 still read 0.332 ns at stage[0]'s data input: repair on placement
  estimates sees the 180 µm net on M6 well inside the limit. The scan flops'
  data nets are now also cut to wires of at most 100 µm, which put two
  buffers on it (S14).
* S14 is the layout of the release: tile setup 43.1 ps at SS and hold 9.7 ps
  at FF on the flow's extraction (43.0 and 9.7 ps in release 1.0), top
  31.6 ps and 8.8 ps (32.0 and 8.7 ps in release 1.1), with 161 and 258
  released nets. The sign-off command's electrical, slack, frozen and
  placement checks of the top passed on it before the recorded runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Plan
     - Nets routed
     - Setup (SS)
     - Hold (FF)
     - Result
   * - S1
     - tile
     - one kind of island, 30 µm
     - 584
     - 43.0 ps
     - 9.5 ps
     - 5 router markers
   * - S3
     - top
     - one kind, 30 µm, M2 to M4
     - 612
     -
     -
     - global route overflow
   * - S4
     - top
     - one kind, 30 µm
     - 612
     - 21.7 ps
     - 5.8 ps
     - repeater net lost 34 ps
   * - S5
     - top
     - one kind, 30 µm, every net held
     - 93
     - 32.0 ps
     - 4.4 ps
     - spares 40.6 µm off their island
   * - S7
     - top
     - one kind, 30 µm, floor 100 ps
     - 533
     - 28.0 ps
     - 7.1 ps
     - 7 cells beyond 30 µm
   * - S9
     - top
     - two kinds, floor 100 ps
     - 638
     - 11.4 ps
     - 8.8 ps
     - APB path lost 89 ps
   * - S10
     - both
     - two kinds, floor 250 ps
     - 375 / 501
     - 43.1 / 28.3 ps
     - 9.7 / 7.5 ps
     - top: 2 slew misses at sign-off
   * - S12
     - top
     - M7 closed over the tiles
     - 501
     - 27.4 ps
     - 2.6 ps
     - 0.42 ns of slew at sign-off
   * - S14
     - both
     - M5 to M7 nets held, clock wires clear
     - 206 / 372
     - 43.1 / 31.6 ps
     - 9.7 / 8.8 ps
     - release layout

Whole sign-off of S14 (S15)
===========================

S14's layouts went through the whole sign-off with ``--record``, the tile
first and then the top, whose run reads the tile's judged GDS and power when
it starts: ``SIGNOFF PASS tile_eco2: 29 passed`` and ``SIGNOFF PASS
cluster_eco2: 30 passed``. The figures went into ``runs/signoff.csv`` for the
release run to compare.

Release run R4
==============

Release 1.2 is commit fb7c9f0. Run R4 is one ``make signoff`` from a clean
clone of it, in 4,949 s (82 minutes), beside a CI run of the same commit: 44
of 44 targets pass (excerpts in ``runs/excerpts/release_1_2_*.txt``).

.. code-block:: text

   SIGNOFF PASS tile_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s
   52 chains, 53,149 flops, longest chain 49 with 1,572, at most 1,600
   6289 registers paired, 3 of them under a new name; unpaired: none of the golden's, the candidate's 47 spare flops
   func SS: setup worst slack 16.8 ps, total negative slack 0.0 ps, 0 endpoints negative
   func FF: hold worst slack 7.0 ps, total negative slack 0.0 ps, 0 endpoints negative

The lock check has nothing to compare in a clone that stands apart from the
project's locked limits, and passed in S15 from the work tree. Both runs
match their records (17 and 21 items). The layouts that R4 built are
byte-identical to S14's, by the SHA-256 sums of their DEFs: the tile
(2d6c5b94…) and the top (3df2c34a…). Releases 1.0 and 1.1 still rebuild to
their recorded DEFs: the tile (003d234f…), release 1.0's top (bed25295…) and
release 1.1's top (4cd6fa16…).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R3)
     - Release 1.2 (R4)
   * - Setup slack at SS, every mode, tile and top
     - +52.8 ps, +16.5 ps
     - +52.9 ps, +17.0 ps
   * - Hold slack at FF, every mode, tile and top
     - +10.0 ps, +6.7 ps
     - +10.0 ps, +7.2 ps
   * - Flat timing, setup at SS and hold at FF
     - +16.4 ps, +6.6 ps
     - +16.8 ps, +7.0 ps
   * - Capture hold at FF, crossing paths
     - +6.8 ps, +74.3 ps
     - +7.6 ps, +74.6 ps
   * - Standard cells placed, tile and top (without taps and fill)
     - 29,309, 29,284
     - 29,715, 30,005
   * - Cell area, tile and top
     - 4,567.3 µm², 4,952.6 µm²
     - 4,613.9 µm², 5,028.0 µm²
   * - Spares and ties, tile and top
     - none
     - 361 and 45, 616 and 100
   * - Power at the workload, top with tiles and tile
     - 739.7 mW, 89.6 mW
     - 739.8 mW, 89.6 mW
   * - IR drop, top and with the tile (VDD)
     - 1.71%, 2.18%
     - 1.71%, 2.18%
   * - Top chains, flops on them, longest
     - 4, 6,274, 1,569
     - 4, 6,277, 1,572 (chain 49)
   * - DRC windows drawn, tile and top
     - 52 and 627, with one more draw of the top
     - 52 and 627, with two more draws of the tile
   * - Frozen figures
     - top: 784 added, 556 removed, 1,806 nets rerouted
     - tile: 406 added, 0 removed, 148 nets rerouted; top: 724 added,
       3 removed, 345 nets rerouted; none moved or resized

The tile's cell area is that of release 1.0 plus its spares and ties, and the
top's setup and hold gained 0.5 ps from release 1.1.

The configurations keep ports, placement, pins, pin order, outline and clock
tree. A partial run after R4 (S16: ``--only frozen`` on R4's layouts, with a
copy of each configuration that keeps more) found that the tile also keeps
its logic, the spares aside, and its wires on M5 and M6 (``frozen 10 of 10
items passed``), and that the top does not keep its logic: the check reads
the three registers' new names and the chain's new scan input at the 135
registers that they feed as changed logic (``fail logic: 135 changes``). The committed
configurations were not changed after R4. What was not run: a
further DRC draw of the top, and an idle CI clone (``runs/ci_time.rst``).
