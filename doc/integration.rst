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

The figures here come from the tile of run T6 and the top of run C22 with
its whole sign-off run ``cluster-full6``, unless another run is named. The
release run R2 (release 1.0, commit 7e14cf6) rebuilt both levels to the same
layouts, byte for byte, and its sign-off runs and own checks give the same
figures. Timing
is closed at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV, 30 ps of
setup and 8 ps of hold uncertainty.

Release 1.1
===========

Release 1.1 changes the top alone. Its operand port refuses lines during
memory test: ``op_ready`` is 0 from the cycle after the synchronized
``mbist_mode`` rises to the cycle after it falls, and a line already taken
waits in the port register until then (the interface's memory test section
gives the cycles). The die's router stop may therefore go on offering lines
while the march runs. ID version reads 0x02. What changes for the chip team:

* ``mbist_mode`` passes a two-stage synchronizer at the notch and may change
  at any time relative to ``clk``. It keeps no timing arc in the cluster's
  Liberty views, as in release 1.0, because the views' constraints hold the
  mode ports by case analysis and the port is asynchronous. The die needs only
  a clean edge on it.
* Before a test the host drains every tile that ran a STEP and raises
  ``mbist_mode`` after the last beat of each. After its MBIST start write it
  reads MBIST until running is 1 (a start that arrives before the controller
  sees ``mbist_mode`` is ignored).
* The tile, its views and its GDS are those of release 1.0. The top keeps its
  outline, pins, tiles, power grid and clock tree, and every start cell keeps
  its place. The change adds 784 cells (among them three registers, outside
  the scan chains) and removes 556, and reroutes 1,806 nets (run R3).
* ``make handoff-1.1`` writes the views of release 1.1, and ``make handoff``
  those of the latest release (see Hand-off views). Those of release 1.0's
  top come from ``make handoff-1.0``.

The top's figures elsewhere in these notes are release 1.0's. Release 1.1's
release run R3 reads, for the changed top, +16.5 ps of setup at SS and +6.7 ps
of hold at FF in every mode (flat with the tiles +16.4 ps and +6.6 ps), capture
hold +6.8 ps, and the same power (739.7 mW) and IR drop (1.71%, 2.18% with the
tile) as release 1.0.

Release 1.2
===========

Release 1.2 changes both levels and keeps release 1.1's function, so ID
version still reads 0x02 and nothing changes for the host. Each level gains
spare cells for a later metal-only fix, and release 1.1's three new
registers are scan flops on a chain of the top. What changes for the chip
team:

* The tile's abstract is release 1.0's, byte for byte, so neither the die nor
  the top's routing changes for it. The tile's GDS, netlists, parasitics and
  timing views are new, because the tile holds its spares.
* The top keeps its outline, pins, tiles, power grid and clock tree. The
  change adds 406 cells to the tile and 724 to the top and removes the top's
  three plain registers. Every other cell of both levels keeps its place and
  size (run R4).
* The tile holds 361 spares and 45 tie cells in 27 islands, and the top 616
  spares and 100 tie cells in 90 islands. Every placed standard cell has a
  spare within 30 µm and a spare of each kind of the whole kit within 60 µm.
  Each level's spares are listed in the hand-off (``tct_tile.spares.txt``,
  ``tct_cluster.spares.txt``, see Hand-off views). The kit and the islands
  are given in the floorplan, section Spare cells.
* The spare flops have their clock pins tied low, so timing tools report
  them as unclocked registers. They have no function and are on no scan
  chain.
* One top chain holds three more flops, and the polarity of the flops behind
  them on it is inverted (see Scan connection).
* ``make handoff-1.2`` writes release 1.2's views into
  ``build/handoff_1.2/``, ``make handoff-1.1`` those of release 1.1 and
  ``make handoff-1.0`` those of release 1.0's top.

Metal-only changes
------------------

A fix of a few gates can be made in the wires and vias alone, with the base
layers unchanged. In the tile it keeps to M1 to M6 inside the released
abstract's obstructions, with the pins unchanged, and at the top to M1 to
M7. Neither touches M8 or M9. A spare at 30 µm adds about 61 ps at SS to its
path from an LVT driver and about 110 ps from a register, as the floorplan
derives (Spare cells, Island distance).

1. Find the cells to change in the level's final netlist, and in the level's
   spare list the spares of the kinds needed near them.
2. On M1 or M2, cut each input of the spare off its tie net
   (``spare_low_<island>_<k>``) and wire it to its new driver, then wire the
   spare's output to its loads. A spare flop also needs its clock pin on a
   clock net, and its SI and SE pins on a chain if it is to be scanned.
3. Time the changed level at SS and FF, and check it against the changed RTL
   with the equivalence check.

A change in the tile changes all eight tiles, since the cluster places one
tile cell eight times. A change larger than the spares within reach, such as
release 1.1's, needs a base-layer change.

Release 1.3
===========

Release 1.3 changes the top alone, in its metal layers. The MBIST controller
reads the router's synchronized ``mbist_mode``, so it sees an edge of the pin
in the same cycle as the operand port, and a start written while no run is in
progress clears done whether or not it runs. ID version reads 0x03. What
changes for the chip team:

* Only the masks of M1 to M7 and of the vias V1 to V6 of the top change. M8,
  M9, V7, V8 and every layer below M1 are release 1.2's. The top keeps its
  outline, pins, tiles, power grid and clock tree, and no cell is added,
  removed, moved or resized.
* The tile is release 1.2's. Its GDS, abstract, netlists, parasitics and
  timing views are the same files, byte for byte.
* The change takes six of the top's spares, wired in on M1 and M2 as in the
  metal-only procedure above: ``spare_3_23`` (``BUFx4``), ``spare_4_9`` and
  ``spare_4_2`` (``NAND2x1``), ``spare_4_0`` (``INVx2``), ``spare_3_22``
  (``NOR2x1``) and ``spare_3_26`` (``OR2x2``). These are no longer free for
  a later fix. The specification's section Release 1.3 gives the plan.
* The top keeps release 1.2's reach. Every placed standard cell still has a
  free spare within 30 µm and a free spare of each kind of the whole kit
  within 60 µm, since the mapping passes over any spare whose taking would
  break that. In trial E3 the farthest cell is 26.73 µm from a free spare
  and 55.94 µm from the nearest free ``XOR2x1``, the kind that stands
  farthest. ``make eco3-reach`` checks the final layout.
* ``mbist_mode`` needs more than a clean edge. Once raised it stays high for
  at least 4 cycles of ``clk``, and once lowered after a start write and
  before done reads 1 it stays low for at least 530 cycles (see BIST
  connection).
* The host's MBIST procedure (see BIST connection) changes in three places.
  The host waits for the synchronizer after it raises ``mbist_mode``. A start
  that the controller refuses now reads running 0 and done 0, so an old done
  is never read as a pass. After lowering ``mbist_mode`` during a run, the
  host keeps it low until the tiles' BIST engines have finished, before it
  raises it for the next start.
* ``make handoff`` writes release 1.3's views (see Hand-off views). The
  tile's are copied from release 1.2's hand-off, which ``make handoff-1.2``
  writes and keeps in ``build/handoff_1.2/``. The top's spare list marks the
  six spares taken.

The release run R5 signs off release 1.3's top with setup +11.2 ps at SS and
hold +7.2 ps at FF (flat timing +10.9 ps and +7.0 ps), 739.8 mW at the
workload and 1.71% of static drop, as ``runs/release_1_3.rst`` records. The
other figures of the top in these notes are those of the releases before.
The tile's GDS is the same file within one build; a GDS streamed again
differs only in the write time in its header.

Release 1.5: one layout for 1.0 and 1.1 GHz
===========================================

Release 1.5 (ID version 0x04) holds ``op_ready``, ``res_valid`` and
``apb_pready`` closed from the assertion of a reset of any width until the
logic behind each pin has taken it, and ends an APB access that ``rst_n``
hits in its last ``pclk`` cycle with ``apb_pslverr`` and read data 0. Its
layout is the 1.1 GHz grade's flow run on the patched RTL, and the same GDS
is signed off at 909 ps (1.1 GHz) and at 1,000 ps (1.0 GHz). It drops into
the die's floorplan in place of releases 1.3 and 1.4, whose tops lack the
reset gating. What changes for the chip team:

* The cluster keeps release 1.3's L outline, its port names, sides and
  positions to the database unit, and the M8 and M9 mesh with its bump
  sites. The tile keeps its outline and pins. Every layer of both levels
  differs from release 1.3's, so every mask changes. The tile is release
  1.4's, byte for byte.
* At 1.1 GHz ``clk`` runs at 909 ps in the func and mbist modes, and the
  resets' bound and the crossings are one core cycle, 909 ps. Scan shift
  stays at 5 ns, ``pclk`` at 10 ns, and the router ports keep their 400 ps
  in and out, counted as before from the cluster's mean clock arrival. The
  tile's pins are split 290 ps inside and 619 ps outside at 909 ps and 350
  and 650 ps at 1,000 ps, which matters only to a team that times the tile
  alone.
* The cluster draws 742.3 mW at 1.0 GHz and 815.1 mW at 1.1 GHz at the
  testbench's workload (sign-off's power check, each tile at its own run's
  89.9 and 98.8 mW), about 1.06 A and 1.16 A at 0.70 V. On the 140 ``VDD``
  bumps that is at most about 8.3 mA a bump on average. The static drop
  stays within the same shares (see Power) on the same 16 µm pads.
* ``make handoff-1100`` writes the Liberty views, SDC of each mode at 909 ps
  and netlists into ``build/handoff_1100mhz/``. The Liberty views, netlists,
  SPEF and GDS serve both clocks. At 1.0 GHz the mode files are
  ``constraints/tile/*.sdc`` and ``constraints/cluster/*.sdc``.
* SLVT cells stand in both levels (2.3% of the tile's cells and 21.3% of the
  top's), in paths that repair swapped, so the cluster leaks more at every
  corner than release 1.3. Flops, clock buffers, spares and decaps stay RVT
  and LVT.
* The spares follow release 1.2's plan in the new layouts, so their names
  and places differ from release 1.3's. The spare lists of the hand-off give
  them. Release 1.1's three registers are on the top's scan chains, and the
  chains keep their count, ports and limits.

The release's figures are those of ``runs/release_1_5.rst``.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/tile/`` and ``build/handoff/cluster/``, then reads every
view back with the open tools. Both levels are delivered, so that the chip
team can time the cluster flat or with the tile as an abstract. A view is
written only from a final file that exists, and the target never rebuilds a
layout. If a view is missing or fails its read-back, the target fails and
names the view.

The views are those of release 1.3, release 1.2's tile and the changed top.
The tile's views are not written again. ``make handoff`` copies them from
release 1.2's hand-off in ``build/handoff_1.2/tile/``, which
``make handoff-1.2`` writes (``make handoff-1.2-tile`` writes the tile's
views alone), and each copy must be that file byte for byte. The tile's
abstract must be release 1.0's byte for byte, so that the die needs no
change for it. The abstract written from the changed tile holds
the same pins in another order, so it is compared with release 1.0's pin by
pin, and release 1.0's file is handed off. The tile abstract that the
cluster's views were made with must be that file too. Otherwise the hand-off
fails. ``make handoff-1.2`` writes the views of release 1.2 into
``build/handoff_1.2/``, ``make handoff-1.1`` those of release 1.1 into
``build/handoff_1.1/``, and ``make handoff-1.0`` then writes release 1.0's
top into ``build/handoff_1.0/`` on the tile views of release 1.1, which are
release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Tile
     - Cluster
     - Content
   * - ``tct_tile.gds``
     - ``tct_cluster.gds``
     - Layout from the level's final stage. The cluster's GDS has the tile's
       GDS merged in. The SRAM macros are empty cells (see Known limits).
   * - ``tct_tile.lef``
     - ``tct_cluster.lef``
     - Abstract. The tile has its signal pins on M3 and M5 along the south
       edge, its supply pins on the M6 straps and M1 to M6 obstructed. The
       cluster has its signal pins on the notch's inner edges and the south
       edge, its supply pins on the M9 mesh and M1 to M9 obstructed over the
       L only. The notch and the Pad layer above M9 are left open.
   * - ``tct_tile_ss.lib``, ``tct_tile_ff.lib``, ``tct_tile_tt.lib``
     - ``tct_cluster_ss.lib``, ``tct_cluster_ff.lib``,
       ``tct_cluster_tt.lib``
     - Timing view of each corner, each written in a session with that
       corner alone. Both are written with the functional constraints
       without their driving cell, and with the clock insertion delay of
       the level's own tree. The tile's views use the tile's extracted
       wires. The cluster's views use the final layout extracted as
       sign-off extracts it, with the tiles as their views.
   * - ``tct_tile.v``
     - ``tct_cluster.v``
     - Final netlist with the scan chains stitched. The cluster's netlist
       references ``tct_tile`` as a module.
   * - ``tct_tile.pg.v``
     - ``tct_cluster.pg.v``
     - Netlist with supply connections, for LVS at the die.
   * - ``tct_tile_ss.spef``, ``tct_tile_ff.spef``
     - ``tct_cluster_ss.spef``, ``tct_cluster_ff.spef``
     - Parasitics. The tile's come from the extraction of its routing stage,
       and the cluster's from the extraction of sign-off's kind that its
       timing views read, with the tiles as abstracts. The platform's
       extraction rules hold one process corner, so the SS and FF files of
       a level carry the same wires.
   * - ``tct_tile.func.sdc``, ``tct_tile.mbist.sdc``, ``tct_tile.shift.sdc``
     - ``tct_cluster.func.sdc``, ``tct_cluster.mbist.sdc``,
       ``tct_cluster.shift.sdc``
     - Constraints of each mode, written after the final layout and its
       parasitics are read, so that each port budget counts from the
       clock's mean arrival on the routed tree. Times are in ps and loads
       in fF. Every path exception carries its reason in a comment above
       it, and the file names no path of the build machine.
   * - ``tct_tile.budget.sdc``
     -
     - The tile's functional constraints at 1 ns, in which every port is
       checked to hold 650 ps of the cycle outside the tile (see Port
       budgets).
   * - ``tct_tile.scan_chains.txt``
     - ``tct_cluster.scan_chains.txt``
     - Order of every chain, traced through the final netlist from scan
       input to scan output (see Scan connection).
   * - ``tct_tile.spares.txt``
     - ``tct_cluster.spares.txt``
     - Spare cells of the level, listed from its final DEF, from release
       1.2 on. The first line gives the design and the number of spares,
       islands and tie cells, and the second names the columns. Each
       following line gives one spare: instance, master, drive, threshold
       voltage, x and y in µm, orientation and island. The position is the
       DEF's placement point, the lower-left corner of the placed cell.
       Spares are listed by island. The cluster's list holds the top's own
       spares, and each tile's spares are in the tile's list. Spare flops
       are on no scan chain. In release 1.3 the cluster's list has three
       more columns, state, net and loads, and its first line also gives
       the number taken. State is free or taken. For a taken spare, net is
       the net that it drives and loads lists that net's other pins
       (instance/pin, or port:name), separated by commas. A free spare has
       a dash in both. The tile's list is release 1.2's.
   * - ``MANIFEST.json``
     - ``MANIFEST.json``
     - Size and SHA-256 of every file, the commit, whether the work tree was
       clean, the checksum of the final database and the sign-off run whose
       exported layout matches the level's final DEF.

Each view is read back as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Read-back
   * - GDS
     - Opened in KLayout. It must have exactly one top cell of the level's
       name. The cluster's GDS must place the cell ``tct_tile`` as many
       times as its netlist instantiates the tile, and that cell must have
       the size of the tile's own GDS.
   * - Abstract and timing views
     - Read in OpenROAD with the kit's technology and cell abstracts, at
       each corner. The abstract and the timing view must have the same
       signal pins. The tile is then linked under the cluster's final
       netlist, and the cluster under a wrapper with its own ports, and a
       path must be timed through each instance.
   * - Netlist, parasitics and constraints
     - The netlist is linked with the macros' views (tile) or the tile's
       views (cluster), both parasitics files are annotated to it, and each
       mode's constraints are read and timed on it. Each constraints file
       has already been read alone on the final netlist in a session of its
       own when it was written.
   * - Netlist with supplies
     - Linked. It must have ``VDD`` and ``VSS`` ports and cell pins on
       ``VDD``.
   * - Scan chain lists
     - The first line must give the design and its chain count.
   * - Spare lists
     - Checked as they are written. The DEF must hold spare cells
       (``spare_<island>_<n>``, ties ``spare_tie_<island>_<n>``).
       Every spare must be a placed cell of the kit, with each input on a
       ``TIELO`` tie of the spares and each output open. In release 1.3 a
       spare that the change took must have no open input and must drive a
       net with a load, and the top's list is compared with its layout and
       the change's list of taken spares, so that a taken spare listed as
       free is refused.
   * - Manifest
     - Every expected file must be present and not empty.

``make handoff-selftest`` feeds the read-back eleven bad inputs, among them a
timing view cut off inside its cell, a cluster GDS without the tile's cell,
an exception without its reason, a constraints file that sources another and
cut or forked scan chains, and each must be refused. It also runs the spare
lister on the small layouts in ``tests/cases/spares``. The good one must give
the committed list, one without spare cells must be refused, and in one with
seven faulty spares and ties each fault must be named. Last, the tile's
abstract check must refuse an abstract with one pin shape moved, and one with
two pins swapped, which only the byte comparison finds. In release 1.3 the
self-test also runs the top's lister on the small layouts in
``tests/cases/eco3_handoff``. A taken list without one taken spare, one with
a free spare, one with a name that is no spare, and a layout with a taken
spare's input open and another's output open must each be refused with the
fault named. The top's list with a taken spare listed as free, and a copy of
the tile's views with one coordinate changed in its spare list, must be
refused too.

In the release run R2, ``make handoff`` wrote and read back every view of
both levels in 353 s. The tile's views linked at the eight instances of the
cluster's netlist at each corner, the final netlists with their parasitics
and constraints gave the sign-off slacks (tile +52.8 ps setup at SS and
+10.0 ps hold at FF, cluster +19.0 ps and +8.4 ps), no supply pin was off its
supply, the cluster's GDS held eight instances of ``tct_tile``, and both
manifests name commit 7e14cf6 and a sign-off run that passed.
``make cluster-handoff`` writes the cluster's abstract and timing views alone
into ``build/cluster/handoff``, and its self-test lowers the notch in the
floorplan's figures so that the abstract must be refused. The routed top of
run C22 has no routing marker of its own, is merged with the tiles' GDS and
passes its whole sign-off run (``cluster-full6``).

Pins
====

Positions are the pin centres in µm from the south-west corner of each box.

Tile
----

Every signal pin of the tile stands on its south edge, on M3 and M5. The
positions below are those of the routed tile (run T6), whose box is
159.408 × 159.84 µm. The tiles are placed unmirrored in the cluster, so
their pins face south there too.

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - Position
   * - ``op_data``, ``op_valid``, ``op_head``, ``op_credit_cmd``,
       ``op_credit_set``, ``op_busy``, ``op_eout_error``
     - M3 and M5
     - x = 26.289 to 53.676
   * - ``clk``
     - M5
     - x = 56.556
   * - ``rst_n``
     - M3
     - x = 57.681
   * - ``res_tag``, ``res_credit``, ``res_valid``, ``res_last``,
       ``res_data``
     - M3 and M5
     - x = 63.225 to 85.329
   * - ``bist_valid``, ``bist_elem``, ``bist_done``, ``bist_fail``,
       ``mbist_mode``, ``test_mode``, ``scan_out``
     - M3 and M5
     - x = 101.745 to 127.737
   * - ``scan_en``, ``scan_in``
     - M3 and M5
     - x = 156.825 to 157.185
   * - ``VDD``, ``VSS``
     - M6
     - straps across the tile, 0.288 µm wide, one of each supply every
       4.32 µm (37 of each)

Cluster
-------

The positions below are those of the routed top of runs C19 to C22 (the same
in each). The box is 531.792 × 571.32 µm and the notch's inner corner stands
at (354.672, 381.24) µm.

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
   * - ``VDD``, ``VSS``
     - M9
     - whole L
     - straps of the mesh, 2 µm wide, one of each supply every 6.43 µm

The die reaches the supply straps through bumps on the Pad layer (see
Power). The APB slave, the test clock mux and both ``presetn`` synchronizers
stand in the south margin beside the APB pins, and both synchronizers of
``rst_n`` stand at the notch's inner corner.

Port budgets
============

A budget is the time that the outside of a block takes from a cycle. Every
budget is counted from the mean arrival of the port's clock at the block's
registers, so the insertion delay of the block's clock tree moves the
reference and does not take from the budget. The constraints take as
reference the register clock pin nearest that mean. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Inside the cluster
   * - ``op_valid``, ``op_head``, ``op_data``
     - ``clk``
     - 400 ps
     -
     - Port register at the pins
   * - ``op_ready``
     - ``clk``
     -
     - 400 ps
     - Register, gated by ``rst_n``
   * - ``res_ready``
     - ``clk``
     - 400 ps
     -
     - Hold enable of the output register
   * - ``res_valid``, ``res_data``, ``res_tile``, ``res_tag``, ``res_last``
     - ``clk``
     -
     - 400 ps
     - Output register at the pins, ``res_valid`` gated by ``rst_n``
   * - ``apb_*``
     - ``pclk``, ``clk`` in shift mode
     - 4 ns
     - 4 ns
     - Registered both ways
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 2.75 ns in shift mode, 100 ps otherwise
     - 2.75 ns in shift mode, 100 ps otherwise
     - First and last flop of each chain
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - ``clk``
     - 2.75 ns in shift mode, 400 ps otherwise
     -
     - Static, changed only while the cluster is idle
   * - ``rst_n``
     - ``clk``
     - 100 ps
     -
     - Gating of ``op_ready`` and ``res_valid``, three-flop synchronizers
   * - ``presetn``
     - ``pclk``, ``clk`` in shift mode
     - 100 ps
     -
     - Gating of ``apb_pready``, three-flop synchronizers

The specification gives the resets no budget. Their 100 ps covers the timed
path through the pin gating, and the wire from each reset pin to the clear
pins of its synchronizers is bounded to 1 ns without a hold check. Outside
shift mode ``scan_en`` is held at 0, so the scan ports carry no timed data and
keep 100 ps only to keep their paths constrained. In shift mode the APB slave
runs on ``clk`` at 5 ns, and its 4 ns budget leaves it 1 ns.

The port registers of ``clk`` must stand within 30 ps of the clock's mean
arrival. In run C22 (func mode, ``make clock-figures``) they stand
−16.3 to +10.3 ps about the mean of every flop at SS and −19.6 to +18.1 ps at
FF. Those of ``pclk`` stand −1.0 to +1.2 ps about the mean of every ``pclk``
flop at SS and −0.9 to +0.2 ps at FF. The check counts 646 port registers,
643 that capture from one of the 363 input ports and 308 that launch to one
of the 356 output ports. Setup is met in every mode at SS by 19.0 ps and hold at FF by
8.4 ps (``cluster-full6``).

Tile
----

The tile keeps 350 ps of each cycle at every port in every mode, and the
top keeps the other 650 ps at 1.0 GHz, as the specification's Budgets section
sets it. The tile's constraints give every input and output a delay of the
period less 350 ps, so the outside is 4,650 ps in shift mode.
``tct_tile.budget.sdc`` holds the functional constraints at 1 ns with the
650 ps checked at every port.

Inside its 350 ps the tile holds little more than a port buffer and the
wire between the pin and its register, since the tile's inputs and outputs
are registered next to the pins. Inside its 650 ps the top holds the
broadcast from a column register to the input pins of the three tiles of its
column, and the path of each result word from the tile's pins to its landing
register. The landing registers of the south and middle rows stand beside
the tiles' pins, and those of the north row stand in the north margin above
the tile.

The split was held on both sides as the layout went on. In run T1 the tile
used ``rst_n`` unregistered in four units and missed setup by 24.7 ps, all on
paths from the reset pin. The reset has been registered at the pin since run
T2, and the tile meets every mode with +52.8 ps of setup slack at SS and
+10.0 ps of hold at FF (T6). On the top's side the result path of tile 1 to
its landing register missed by 38.5 ps at placement in run C4, and the
landing registers of the south row have since been placed beside the tiles'
pins.

The top times its paths to and from the tiles through the tile's timing
view, so it counts the tile's own delays and insertion rather than the
350 ps. On the layout and extraction of ``cluster-full6`` the worst path
from a tile's ``res_data`` to its landing register has +58.5 ps of setup
slack at SS, and the worst from ``res_valid`` +81.9 ps (run record
"Cluster: what limits the setup margin (C22)"). The paths from the column registers into
the tiles are not reported apart. The flat timing of both levels, which
times every path across the boundary with each tile's own wires and no
budget at the boundary, meets setup by 18.9 ps at SS and hold by 8.4 ps at
FF in every mode (``make flat-timing``, C22 with T6).

Clocks and resets
=================

``clk`` runs at 1.0 GHz in the functional and MBIST modes and at 200 MHz in
shift mode. ``pclk`` runs at 100 MHz, asynchronous to ``clk``. In shift mode
and in capture the test clock mux clocks the APB slave from ``clk``, so
``pclk`` is not used there. ``clk`` enters at the notch's inner corner and
``pclk`` on the south edge beside the APB slave.

The top's tree reaches each tile's ``clk`` pin earlier than the top's own
flops, to leave room for the tile's own tree. The table gives the arrival of
the rising edge at each group of sinks, midway between the early and late
derated arrival, in the func mode (``make clock-figures``). The top is run
C22 with the tile's timing views on the extraction of ``cluster-full6``, and
the tile is run T6 on its own, counted from its ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS mean
     - SS min to max
     - FF mean
     - FF min to max
   * - ``clk``, every flop of the top
     - 6,217
     - 633.0
     - 609.7 to 661.0
     - 411.7
     - 387.3 to 429.9
   * - ``clk``, port registers
     - 585
     - 634.3
     - 616.7 to 643.3
     - 418.1
     - 392.2 to 429.9
   * - ``clk``, the tiles' ``clk`` pins
     - 8
     - 429.5
     - 418.2 to 446.1
     - 284.9
     - 270.2 to 299.8
   * - ``pclk``, every flop
     - 69
     - 444.5
     - 443.5 to 454.3
     - 289.4
     - 288.5 to 299.0
   * - ``pclk``, port registers
     - 61
     - 444.0
     - 443.5 to 445.7
     - 289.0
     - 288.5 to 289.6
   * - Tile, every flop
     - 5,859
     - 242.3
     - 232.5 to 252.8
     - 140.8
     - 134.4 to 150.4
   * - Tile, macro clock pins
     - 10
     - 243.2
     - 240.6 to 248.4
     - 145.2
     - 142.3 to 149.6

Arrivals are in ps. The spread over the eight tiles' ``clk`` pins is 27.9 ps
at SS and 29.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - 418.2
     - 427.3
     - 436.4
     - 446.1
     - 420.0
     - 437.9
     - 422.7
     - 427.1
   * - FF
     - 270.2
     - 276.0
     - 299.8
     - 299.5
     - 278.8
     - 293.2
     - 278.4
     - 283.3

The tiles' ``clk`` pins are reached 203.5 ps before the mean of the top's
flops at SS and 126.8 ps before it at FF. The tile alone reaches its flops
242.3 ps and 140.8 ps after its pin. The two figures come from different
sessions, and their sum is not a measured arrival. Paths across the tile
boundary are timed with the tile's own tree by the flat timing of both
levels (see Port budgets). Inside the tile the macro clock pins are balanced
with the flops, and the ten macros' pins lie within the spread of the flops
at both corners.

``rst_n`` and ``presetn`` can be asserted asynchronously and alone. ``clk``,
and ``pclk`` unless ``test_mode`` is 1, must run while a reset is asserted. Their release is synchronized
inside the cluster by three-flop synchronizers, one into each clock domain
for each reset. After ``rst_n`` rises, ``op_ready`` rises again at the 7th
``clk`` edge, or the 8th if the synchronizer's first flop misses the
release. APB accesses end with ``apb_pslverr`` until the APB side's copy of
the core reset is released, at most 4 ``pclk`` edges after ``rst_n`` rises.

BIST connection
===============

The memory BIST runs March C- on all 80 macros at once and is controlled from
APB, with no test port beyond ``mbist_mode``. The MBIST and MBIST_FAIL
registers are given in the port and register reference.

1. Drain every tile that has run a STEP since its last DRAIN, and wait for
   the beat with ``res_last`` of each. Send no STEP or DRAIN until step 7.
   From release 1.1 other lines may go on, since the operand port refuses
   them during the test. In release 1.0 stop the operand stream and wait
   until STATUS (0x008) reads 0x00000100 (no tile busy, router idle).
2. Set ``mbist_mode`` to 1.
3. Wait at least 4 cycles of ``clk`` after the rise reaches the cluster's pin,
   for the synchronizer in front of the controller (the port and register
   reference gives its cycles).
4. Write 1 to MBIST[0] (address 0x010), and read MBIST. Running (bit 0) at 1
   shows that the run has begun. Running and done (bit 1) both at 0 show a
   start that reached the controller before ``mbist_mode`` did, and the start
   is written again. In releases 1.0 to 1.2 such a start leaves done as the
   previous run left it, so there the start is written again until running
   reads 1.
5. Read MBIST until done is 1. Running reads 1 until then.
6. Read any_fail (bit 2), and the fail bits in MBIST_FAIL0 to MBIST_FAIL2
   (0x014 to 0x01C).
7. Set ``mbist_mode`` back to 0.

If ``mbist_mode`` is lowered after a start write and before done reads 1,
the run stops with done at 0 and the fail bits are not defined. In release
1.3 the host then keeps it low for at least 530 cycles of ``clk`` (530 ns at
1.0 GHz), raises it again as in steps 2 and 3, and writes the next start.
The tiles' BIST engines finish the element that they were running within
that time, and a start before it could count their last done pulse or fail
flags as its own. While the pin stays low they start no other element, and
a pin raised sooner could let every tile start the element that the
controller issued last, which no run tracks. The specification's section
Release 1.3 derives the wait, with 10 cycles of margin that do not count the
APB write's own latency.

The march is {w0}, up {r0, w1}, up {r1, w0}, down {r0, w1}, down {r1, w0},
{r0}, 2,560 cycles of memory operations at 1.0 GHz. From the APB write that
starts it to the first status read that shows done, the cluster testbench's
mbist run takes 2,729 ``clk`` cycles in release 1.1 (runs K18 and R3) and
2,728 in release 1.0 (``cluster-full6``), against the specification's limit
of 12,000. Release 1.3 changes no cycle of a run that starts with the
controller already seeing ``mbist_mode``. The MBIST mode is timed at speed, and
flat timing meets it in both corners (``make flat-timing``, C22 with T6).

The following rules apply to ``mbist_mode``.

* It rises only after step 1, and no STEP or DRAIN is sent until it has
  fallen. In release 1.0 it changes only while the cluster is idle, and no
  operand line may be sent while it is 1, because the collars then
  disconnect the banks from the load unit and the array.
* A start written while a run is in progress is ignored. A start written
  while the controller sees ``mbist_mode`` at 0 does not run. In release 1.3
  it clears done, and in releases 1.0 to 1.2 it leaves done as it was.
* If it falls during a run, the run stops, running is cleared and done is
  not set.
* In release 1.3, once raised, it stays high for at least 4 cycles of
  ``clk``, so that the synchronizer always sees the rise that the collars
  see. Once lowered after a start write and before done reads 1, it stays
  low for at least 530 cycles of ``clk``.

A fail bit is sticky for one run and is cleared by the first element of the
next run, or by ``rst_n``. ``presetn`` alone does not stop a run. After a run
every macro holds zeros, because the last write of the march is 0 and its
last element only reads. Operands
must therefore be loaded again, and C reads 0 until the next STEP. The exponent registers are flops and keep their values.

Fail bit m belongs to macro m = 10t + b, bank b of tile t. The tile's banks
are as follows, and their places in the macro band are given in the
floorplan.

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

.. list-table::
   :header-rows: 1

   * - Tile
     - m
     - Register bits
   * - 0
     - 0 to 9
     - MBIST_FAIL0[9:0]
   * - 1
     - 10 to 19
     - MBIST_FAIL0[19:10]
   * - 2
     - 20 to 29
     - MBIST_FAIL0[29:20]
   * - 3
     - 30 to 39
     - MBIST_FAIL0[31:30] (banks 0, 1), MBIST_FAIL1[7:0] (banks 2 to 9)
   * - 4
     - 40 to 49
     - MBIST_FAIL1[17:8]
   * - 5
     - 50 to 59
     - MBIST_FAIL1[27:18]
   * - 6
     - 60 to 69
     - MBIST_FAIL1[31:28] (banks 0 to 3), MBIST_FAIL2[5:0] (banks 4 to 9)
   * - 7
     - 70 to 79
     - MBIST_FAIL2[15:6]

For example, a fault in result bank 1 of tile 5 sets m = 59, bit 27 of
MBIST_FAIL1. The march on the routed netlists of C22 and T6
(``make cluster-march``) reads no fail bit on fault-free macros, and reads
stuck cells injected into macros 21, 41, 59 and 79 at exactly their bits.

Scan connection
===============

The cluster has 52 scan chains, chain n from ``scan_in[n]`` to
``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains n
     - Owner
     - Length in flops
     - Order file
   * - 6t + c, 0 to 47
     - chain c (0 to 5) of tile t (0 to 7)
     - 977 for c = 0 to 4, 974 for c = 5 (T6)
     - ``tct_tile.scan_chains.txt``
   * - 48 to 50
     - the top
     - 1,569 each (C22); in release 1.2 chain 49 holds 1,572 (R4)
     - ``tct_cluster.scan_chains.txt``
   * - 51
     - the top
     - 1,567 (C22)
     - ``tct_cluster.scan_chains.txt``

A tile holds 5,859 flops on its chains and the top 6,274 in releases 1.0 and
1.1 and 6,277 in release 1.2, all within the specification's 1,600 flops a
chain. The longest chain sets the length of a load, 1,569 shifts, and 1,572
in release 1.2. Each order file lists every chain with its ports, length
and polarity, then its flops in shift order, the first after the scan input
first. The scan flops have only an inverting output, so a chain inverts the
bit at every flop, and each flop's polarity tells whether it holds the bit as
applied at the scan input or its inverse. The cluster's file crosses each
tile through the tile's own list and names the tile's flops under their
instance.

Every chain shifts on ``clk`` at 200 MHz (5 ns). ``scan_in`` is sampled and
``scan_out`` launched on the rising edge of ``clk``, with 2.75 ns of the
period outside the cluster. The mode pins are held as follows, with
``rst_n`` and ``presetn`` at 1.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Timing
   * - Shift
     - 1
     - 1
     - 0
     - Timed at 200 MHz (shift mode)
   * - Capture
     - 1
     - 0
     - 0
     - Hold checked by ``make capture-hold``, setup not timed

With ``test_mode`` at 1 the test clock mux clocks the APB slave from ``clk``
and the clock gates are held open by their test enable, so every flop is
clocked and ``pclk`` may stop. The shift simulation of the 52 chains
(``make cluster-scan``) passes on the routed netlists of C22 and T6, with
every listed flop shifted through and no bit wrong. Capture is not a timed
mode. Its hold is checked without the crossing exceptions, and the routed top
of run C22 meets it by 8.4 ps at FF over the whole mode and by 74.3 ps on the
62 endpoints between the core and the APB slave (33.0 ps and 126.8 ps at SS).

In release 1.2 the three registers of release 1.1 (the two stages of the
``mbist_mode`` synchronizer and frozen) are scan flops named after the
register with ``_scan`` added (``u_router.frozen$_DFF_P__scan``) on chain
49. They follow ``u_broadcast.column_data[681]$_DFF_P_``, the chain member
nearest them, in the order frozen, stage[0], stage[1], and
``u_broadcast.column_data[758]$_DFF_P_`` follows them. The three inverting
flops invert the polarity of every flop behind them on that chain, and of
the chain's scan output, against release 1.1. The order file gives each
flop's polarity. The chains of release 1.2 are traced through its final
netlists and checked against these rules and lengths by ``make
eco2-scan-chains``, and the 52 chains are shifted through by ``make
eco2-scan``.

The top's four reset synchronizers (12 flops with an asynchronous clear) are
on no chain, because the kit has no scan flop with a clear and only plain
flops are replaced by scan flops. No chain ends on the first stage of a
synchronizer, whose value is not settled: the first stage of the
``mbist_mode`` synchronizer is followed on its chain by the second. No chain
of the top starts or ends on a register of the APB slave, because the
slave's port paths would then cross clocks. The spare flops of release 1.2
are on no chain, since their inputs are tied low. Every other flop of both
levels is on a chain. The macros are
tested by the memory BIST, and the clock gates are held open by their test
enable, so neither is on a chain.

Power
=====

The cluster has one supply, ``VDD`` and ``VSS``, at 0.70 V, with no power
gating.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
   * - Tile
     - M6 straps
     - M1 and M2 rails, M5 straps (also over the macros, where they join the
       macros' M4 supply straps), M6 straps
   * - Cluster
     - M9 straps of the mesh
     - M7 straps over the tiles where they join the tile's M6 straps, on
       each tile column's vertical centre line and over the top's regions,
       and an M8 and M9 mesh of 2 µm straps with one of each supply every
       6.43 µm, fed at the die's bumps

The bump sites lie on a 45 µm grid for each supply, VSS half a pitch from
VDD, where a supply's M8 and M9 straps cross. Runs C20 to C22 have 276 sites
(140 VDD and 136 VSS), written by the floorplan into
``build/cluster/floorplan.bumps``.

The static IR drop limit of 3% per rail is split, 1.0% to the tile and 2.0%
to the cluster, since the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Tile
     - 1.0%
     - 0.468%
     - 0.443%
     - T6
   * - Cluster
     - 2.0%
     - 1.714%
     - 1.395%
     - ``cluster-full6``
   * - Sum
     - 3.0%
     - 2.182%
     - 1.839%
     - ``make ir-sum`` on T6 and ``cluster-full6``

The cluster's worst drop lies in tile 4 on VDD (12.00 mV) and in tile 3 on
VSS (9.77 mV). The cluster's analysis takes each tile as one node joined to
the middle of its M6 straps, and the tile's own analysis gives the drop
inside it.

The cluster's share holds only with bump pads of at least 16 µm across,
centred on the sites. Its sign-off takes each bump as a round 16 µm pad that
feeds the crossings of its supply's straps beneath it (675 VDD and 672 VSS
source points in all). With each bump as one 2 µm point the same grid
dropped 2.23% on VDD and 2.20% on VSS (experiment E3 on run C19's layout),
over the share. The die's bump plan must therefore give pads of that size at
these sites, with vias from the pad to every M9 strap of its supply that it
covers. A smaller pad, or one that lands on fewer straps, needs the drop
worked out again.

At the activity of the testbench's workload run, sign-off's power check
reads 739.7 mW for the cluster (``cluster-full6``), with each tile counted at
the 89.6 mW of its own run T6. The top's own cells and wires therefore draw
the remaining 22.8 mW, and the cluster takes about 1.06 A at 0.70 V. The
macros' power has only their typical-only models behind it (the IR
analysis takes 4 mW for each ``fakeram_256x64`` and 7 mW for each
``fakeram_256x128``), so the power and the IR drop are estimates.

Known limits
============

Macro models
  The kit's ``fakeram_256x64`` and ``fakeram_256x128`` macros have no layout
  in the PDK, so their cells are empty in the GDS. Their Liberty is a
  typical-only model at 0.70 V and 25 C, timed at every corner with 10% of
  OCV in place of 5%. Every figure on a macro path is therefore an estimate.

DRC windows
  Sign-off's DRC deck runs on a sample of windows of about 10 µm, drawn by
  its seed and weighted towards dense windows: 627 of the cluster's 3,132
  and 52 of the tile's 256. Two more draws of each level (seeds 2 and 3)
  were clean as well, and the three draws together cover 104 windows of the
  tile and at least 1,195 of the cluster. A window that no draw has taken is
  not checked. Sign-off also does not judge 687,998 markers in 17 rules that
  stock blocks break too.

Liberty views
  The cluster's timing views leave out the constraints' path exceptions with
  ``-through`` or ``-to``, as the model writer warns. The paths that those
  exceptions cover, among them those from ``rst_n`` and ``presetn`` to their
  synchronizers' clear pins, read as single-cycle paths in them. The
  constraints files of the hand-off keep every exception.

Bump pads
  The IR figures hold for 16 µm bump pads on the listed sites, an assumption
  on the die's bump plan that the plan does not state.

Capture
  Capture setup is not timed. Only its hold is checked.

Registers outside the chains
  In release 1.1 the three new registers (the two stages of the
  ``mbist_mode`` synchronizer and frozen) are plain flip-flops outside the
  scan chains, so scan test of release 1.1's top does not reach them.
  Release 1.2 puts them on a chain as scan flops (see Scan connection).

Spare cells
  The spares of release 1.2 are placed for fixes of a few gates. A fix on a
  path with less slack than the delay that its spare adds (about 61 ps at SS
  for a spare at 30 µm from an LVT driver, 110 ps from a register), or one
  that needs more spares than stand within reach, needs a base-layer change.
  The four-spare islands hold no flop, XOR, AND-OR or OR-AND: those stand
  within 60 µm of every cell. Release 1.3 takes six of the top's spares and
  keeps that reach.

MBIST mode at the tiles
  The tiles read ``mbist_mode`` without a synchronizer, so their collars
  switch at once. A tile's BIST engine may or may not start an element whose
  start falls on the first edge after the pin falls. The wait after lowering
  the pin during a run (see BIST connection) covers either outcome. The
  pin's minimum high and low times are rules for the host. No testbench case
  yet drives a shorter pulse, and no assertion checks the two times.

Surviving mutants
  One mutant of the tile and one of the cluster survive the testbenches. The
  array clock gate's test enable inverted moves only the array clock's idle
  edges and shows on no port. The MBIST controller's done flag of tile 1
  inverted is never seen, because every tile finishes each element in the
  same cycle. The tried inputs are recorded with the mutant runs.

Sign-off mutant check
  The sign-off command's mutant check can stop with "Text file busy" when it
  runs on more than one core. CI runs it on one core.
