=========
Floorplan
=========

The floorplan follows the data flow. Operand lines enter at the notch, run
west in the channel between the middle and north tile rows and down each tile
column. Results rise up the columns to their column heads and run east to the
merge beside the notch. Each tile has its ports on its south edge and its
macros in a band along its north edge. The sizes below are derived from the
PDK's abstracts and the synthesized netlist, and each measured figure names
the run in the runs table that made it. Figures marked *estimate* have no
measurement yet.

PDK figures
===========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - ``fakeram_256x64``
     - 16.720 × 42.000 µm, 139 signal pins on M4 along the west edge (read
       data at the south end, write data in the middle, address, enables and
       clock at the north end), M1 to M4 blocked, supply straps on M4
     - macro LEF
   * - ``fakeram_256x128``
     - 16.720 × 84.000 µm, 267 signal pins on M4 along the west edge, same
       order, M1 to M4 blocked, supply straps on M4
     - macro LEF
   * - Macro timing
     - clock to read data 218 ps, setup and hold 50 ps, at 0.70 V and 25 C
       only
     - macro Liberty
   * - Placement site
     - 0.054 × 0.270 µm
     - cell LEF
   * - M2, M4, M6
     - horizontal, pitch 0.036, 0.048 and 0.064 µm
     - technology LEF
   * - M1, M3, M5, M7
     - vertical, pitch 0.036, 0.036, 0.048 and 0.064 µm
     - technology LEF
   * - M8, M9
     - horizontal and vertical, pitch 0.080 µm, power only
     - technology LEF

The platform's track setup puts M2 tracks along the cell rows at seven per
0.270 µm row, 25.9 tracks per µm.
Channel capacities below count M4 and M6 only and leave M2 to the cells and
repeaters placed in the channel.

Tile
====

Core area
---------

The routed tile must stand at 54% utilization, counted as standard cells,
tap cells and macros over the core area. Scan replacement, the clock tree,
repair and hold buffers add 8 to 24% to the synthesized cell area, so the core
is sized as

  core area = (macro area + 1.2 × synthesized cell area) / 0.54

The macro area is exact:

  8 × 16.72 × 42.00 + 2 × 16.72 × 84.00 = 5,617.92 + 2,808.96 = 8,426.88 µm²

The synthesized cell area is 3,765 µm² (run T3), which gives a core area of
23,972 µm², a square of 154.83 µm side. The core is rounded up to the
placement grid, 0.432 µm across (sites and M5 tracks) and 2.16 µm up (rows
and M4 tracks), to 155.09 × 155.52 µm (24,119 µm²), which gives 53.7%. A core
margin of one grid step (2.16 µm) on every side makes the tile outline
159.408 × 159.84 µm (25,480 µm²).

In the routed tile of run T3 the cell area is about 1.23 times the
synthesized one, a little above the 1.2 allowed for, and the utilization is
54.4%.

Macro band
----------

The ten macros fill a band 84 µm tall along the north core edge, as three
pairs of macro columns. Every macro has its pins on one long edge, so in each
pair the west column is mirrored about the vertical axis (pins east) and the
east column is not (pins west). The pins of a pair face one alley that holds
their collars, write registers, read selects, read registers and BIST
compare.

.. list-table::
   :header-rows: 1

   * - Pair (west to east)
     - West column, mirrored
     - East column
   * - Operand set 0
     - banks 0 (north) and 1 (south)
     - banks 2 (north) and 3 (south)
   * - Result
     - result bank 0
     - result bank 1
   * - Operand set 1
     - banks 4 (north) and 5 (south)
     - banks 6 (north) and 7 (south)

An alley holds rows at least 14 µm long (262 sites, 14.15 µm) between two
macro halos of 1.08 µm, so its macros stand 16.33 µm apart and a pair is
49.77 µm wide. The operand pairs stand flush with the west and east core
edges and the result pair is centred. The width left over lies between the
pairs:

  gap = (core width − 3 × 49.77) / 2

It is 2.89 µm, too short for rows, so no row shorter than 14 µm is left
beside a macro. The narrowest core that holds the band is 149.3 µm. An
operand alley holds about 550 flops and 550 select, collar and compare cells
(*estimate*, about 280 µm², 24% of the rows in the alley), so most of its
area serves the routing of the 556 macro pins that face it. The macros block
M1 to M4, so wires leave the alleys over the macros on M5 and M6.

South band
----------

The band south of the macros is the core height less 85.08 µm, 70.44 µm
below a 1.08 µm halo. From the ports up it holds the tile input registers
and the load unit, the controller and the BIST engine, then the array in the
middle with the gather network under the two operand alleys and the
writeback and exponent registers under the result alley.

Pins
----

The tile has 438 signal pins, all on the south edge, on M3 and M5. The south
edge offers about 3,300 M5 and 4,400 M3 tracks, so the pins can stand seven
M5 tracks apart and still fill less than the edge. From west to east the
operand inputs stand under the load unit, then ``clk`` and ``rst_n``, then the
result ports in a 44 µm span centred under the result alley, and the BIST,
mode and scan pins at the east end. The supply pins are the M6 straps.

Scan
----

The tile's six chains hold about 977 flops each (run T3), within the 1,600
of the specification. The tile's floorplan check traces every chain from its
scan input to its scan output on the placed tile.

Cluster
=======

Box and tile grid
-----------------

The cluster is a box with its north-east ninth notched out for the die's NoC
router stop. The tiles T0 to T7 stand in a 3 × 3 grid without its north-east
cell. T0 to T2 form the south row, T3 to T5 the middle row and T6 and T7 the
north row, each row numbered west to east. The channels between tiles are set
at 10 µm and, like the margins, rounded to the placement grid, so the
channels between columns are 9.936 µm and the channel between the south and
middle rows is 10.8 µm. The broadcast channel between the middle and north
rows is set at 12 µm and kept to whole rows, 44 rows or 11.88 µm, because the
next step of the grid (12.96 µm) would pass the 12 µm limit of every channel.

.. list-table::
   :header-rows: 1

   * - Margin
     - Set
     - As built
     - Use
   * - West
     - 4 µm
     - 3.888 µm
     - edge clearance
   * - South
     - 24 µm
     - 23.76 µm
     - APB slave, test clock mux and ``presetn`` synchronizers, APB and test
       pins, broadcast and result stubs of the south row
   * - East
     - 30 µm
     - 29.808 µm
     - column 2 wiring beside T2 and T5
   * - North
     - 45 µm
     - 45.36 µm
     - result column heads of columns 0 and 1, and the height that widens
       the H-strip

The north margin also sets the width of the H-strip. The notch takes a third
of the box height, so the H-strip gains about two thirds of any height added
to the north margin. With a 30 µm margin the H-strip was 15.12 µm, and in a
run of the top the broadcast, the column 2 head and its pair to the merge
overflowed its M2, M4 and M6 by up to 391%. With 45 µm it is 27.0 µm.

The box follows from the tile outline (159.408 × 159.84 µm, run T3), the
margins and the channels:

  W = 3.888 + 3 × 159.408 + 2 × 9.936 + 29.808 = 531.792 µm

  H = 23.76 + 3 × 159.84 + 10.8 + 11.88 + 45.36 = 571.32 µm

The notch is W/3 × H/3 rounded to the grid, 177.12 × 190.08 µm, and its inner
corner stands at (354.672, 381.24) µm. The L covers 270,156 µm². The tile
columns start at x = 3.888 + 169.344·col and the tile rows at y = 23.76, 194.4
and 366.12 µm. Every tile is placed unmirrored, because mirroring would bring
no tile's result pins the required 10 µm nearer the merge. The floorplan
script computes the outline, and the routed top of run C5 has exactly this die
area (531.792 × 571.32 µm in its DEF).

Hub strips
----------

The strips between the tiles and the notch follow from the notch corner:

  H-strip = 381.24 − (23.76 + 2 × 159.84 + 10.8) = 27.0 µm, between T5 and
  the notch, 189 µm long

  V-strip = 354.672 − (3.888 + 2 × 159.408 + 9.936) = 22.032 µm, between T7
  and the notch, 190 µm long

The floorplan script computes them from the box and the tile outline and
never types them. The H-strip holds the operand port registers along the
notch's south inner edge, the router, the column register of column 2 and
the result column head of column 2 (T2 and T5). The V-strip holds the final
merge, the result port register and skid along the notch's west inner edge,
and the register block and MBIST controller at the hub corner. The reset
synchronizer for ``rst_n`` stands at the inner corner beside the ``clk`` and
``rst_n`` pins.

The APB slave's registers and the test clock mux stand in the south margin
within the span of the APB pins, and both ``presetn`` synchronizers stand
beside the ``presetn`` pin. The bound of one core cycle on ``presetn`` counts
from the mean arrival of the top's tree, which the tiles' insertion delays
make late, so no wire to the hub fits in it. The hub's registers, the column
registers, the landing registers of T0 and T1 and the APB slave are placed
on their sites before the rest of the top.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Layer
     - Edge
   * - Operand stream (``clk`` beside it at the inner corner)
     - 259
     - M5
     - Notch's south inner edge, from the inner corner east
   * - ``rst_n`` and the result stream
     - 271
     - M4
     - Notch's west inner edge, from the inner corner north
   * - APB ports, ``pclk`` and ``presetn``
     - 83
     - M3 and M5
     - South edge, a 100 µm span centred under the middle column
   * - Mode and scan ports
     - 107
     - M3 and M5
     - South edge

The APB pins are kept to one span beside the slave. Spread over the whole
edge, their inputs missed the slave's registers in shift mode, where their
budget leaves 1 ns. The pin positions of the routed top are given in the
integration notes.

Channels and track counts
-------------------------

Over a tile the top has only M7, which runs north-south, so every east-west
run of the top is in a channel, a margin or a strip, on M4 and M6. The global
router keeps back a tenth of the tracks of M4 to M7 and a quarter of those of
M2 and M3, so a channel is full at 90% of its M4 and M6 tracks. The track
counts of the broadcast channel are those of the routed top's track grid
(run C5), and those of the north margin are its width over the pitch.

.. list-table::
   :header-rows: 1

   * - Place
     - Width
     - M4 + M6 tracks
     - Wires
     - Share
   * - Broadcast channel, east of column 1's register
     - 11.88 µm
     - 248 + 186 = 434
     - 516 nets on M2, M4 and M6 at x = 300 µm (run C11)
     - no overflow (run C11)
   * - North margin by the V-strip, one pair path per tile
     - 45.36 µm
     - 945 + 708 = 1,653
     - 6 × 266 = 1,596
     - 97%
   * - North margin by the V-strip, one pair path per column
     - 45.36 µm
     - 1,653
     - 2 × 269 = 538
     - 33%

The broadcast carries the 256-bit line, the header flag, a valid per tile and
the shared mode, reset and BIST element wires, about 270 wires for each
column. From the H-strip it runs west in the broadcast channel to the column
registers of columns 0 and 1, which stand in that channel above their
columns. One buffered line a bit feeds the three column registers, east to
west. In run C5 the stretch east of column 1's register carried about 560
nets, more than the channel's M4 and M6 hold: besides the broadcast, result
words of column 1 ran east in the channel and up the V-strip, round the north
tile. With the words' own spans (below) the routed top of run C11 has no
overflow there, although about 160 result nets still take that way: 516 nets
cross the channel at x = 300 µm on M2 (219), M4 (176) and M6 (121), 103 of
them landed words and 59 of T7's own word. The north-row tiles T6 and T7 send
their credit, status and BIST wires up over their own tile to the north
margin.

From each column register the broadcast runs down its column on M7 to the
south pins of the middle-row tile (in the channel below it) and of the
south-row tile (in the south margin). The north-row tile's pins face the
channel itself.

Every tile sends 139 result wires (128 data, tag, last and valid out,
``res_credit`` in). They rise on M7 over the tiles of their column to the
column head, 417 wires in columns 0 and 1. A tile is 2,490 M7 tracks wide, but
one word fills the M7 tracks in the 10 µm span of the result pins once the
power straps are counted, so each word of columns 0 and 1 climbs in a span of
its own, its bits in pin order.

.. list-table::
   :header-rows: 1

   * - Word
     - Span over the tiles (from the tile's west edge)
     - Landing registers
   * - South tile (T0, T1)
     - 2 to 26 µm, west of the operand pins
     - south margin, beside the tile's pins
   * - Middle tile (T3, T4)
     - 90 to 114 µm, east of the result pins
     - channel between the south and middle rows
   * - North tile (T6, T7)
     - above its result pins (63 to 86 µm)
     - north margin

A word's landing registers and its two-word buffer in the column head stand
in its span, so that no wire over a tile takes a sideways step. The steps
between a tile's pins and its span are taken in the margin or channel beside
the pins. A word from the south tile would climb two tile rows in the cycle
after the tile's own output delay, so its landing registers stand beside its
pins and the landed word climbs in a cycle of its own.

The column heads of columns 0 and 1 stand in the north margin and send their
words east to the V-strip. If every tile's two-word buffer sent its own
256-bit pair to the merge, the north margin by the V-strip would carry 1,596
wires, which it cannot. The collector therefore selects one pair per column at
the column head, and the merge at the V-strip chooses among the three
columns.

Placement and routing
---------------------

Run C2 missed setup in the router, where one ``op_ready`` register drove the
enable of the whole port register and the header decode, credit check and
credit update shared one cycle. The router, the collector, the MBIST return
and the reset copies were then pipelined as the specification now gives them,
and the hub's registers were placed on their sites. In run C5 the top was
scanned, given its clock tree and routed to M7; global routing was allowed to
end with overflow in the broadcast channel, and detailed routing left 1,846
markers. Runs C7 to C17 removed the causes (the words' spans, no cures against
switching neighbours in the placement's repairs, the APB side's ``rst_n``
synchronizer at the pin) and added an ECO round on the routed top. Slack is
in ps, setup at SS in the worst mode and hold in the worst scene.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - WNS
     - TNS
     - Hold
   * - C2, placement
     - −612.1
     - −55,597.8
     - +7.7
   * - C4, placement
     - −38.5
     - −112.6
     - +12.5
   * - C5, routed, extracted
     - +27.2
     - 0
     - −2.2 (SS)
   * - C17, placement
     - −5.0
     - −9.6
     - +47.3
   * - C17, clock tree
     - +6.8
     - 0
     - +11.6
   * - C17, routed, extracted
     - −50.0
     - −3,982.7
     - −16.4
   * - C17, after the ECO round, extracted
     - +3.5
     - 0
     - +5.2 (FF)
   * - C19 (9 µm mesh), after the ECO round, extracted
     - +1.5
     - 0
     - +6.0 (FF)
   * - C20 and C21 (6.43 µm mesh), after the first ECO round, extracted
     - +39.6
     - 0
     - +7.4 (FF)
   * - C20, second ECO round for slew only, sign-off partial run ``try-c20``
     - −30.4
     - −38.9
     - +1.7 (FF)
   * - C21, second ECO round with setup repair, sign-off partial run
       ``try-c21``
     - +19.0
     - 0
     - +1.7 (FF)
   * - C22, second ECO round with setup and hold repair, sign-off partial run
       ``try-c22``
     - +19.0
     - 0
     - +8.4 (FF)

Global routing of runs C17 and C19 ends without overflow (gcell edges over the
adjusted capacity all keep free tracks), and detailed routing ends without a
marker of its own. The router's last count, 1,062, is exactly the pins on the
notch's two inner edges, which it reports against the notch, counted as an
obstruction, and cannot mend; sign-off's routing check leaves those out. The
ECO round repairs slew with the case analysis lifted and 40% of the limit in
hand, then setup, then hold at the ends that miss 5 ps, and routes the
changes.

Sign-off extracts each straight piece of wire as one resistor with its load at
its ends, and the flow's own extraction spreads that load along the wire. On a
long M7 run over a tile the two differ most: in run C19 sign-off read 355.1 ps
of slew where the flow read 258.5 ps, and in run C20 −30.4 ps of setup where
the flow read +43.7 ps. A second ECO round therefore works on an extraction of
sign-off's kind, made by OpenROAD (``flow/cluster/coupled.tcl``): nets within
15% of the slew limit get a rule that keeps a free track beside them on M7,
setup is repaired with 10 ps in hand, hold at the ends under 5 ps, and the
changes are routed
(``flow/cluster/spacing.tcl``; ``runs/cluster_supply_and_slew.rst``).

Power
=====

The tile's grid is made of M1 and M2 rails along the rows, M5 straps (also
over the macros, where they join the macros' M4 supply straps) and M6 straps,
which are the tile's supply pins. The cluster adds M7 straps where they join
the tile straps and over its own regions, M7 straps of both supplies on each
tile column's vertical centre line, and an M8 and M9 mesh of 2 µm straps (the
widest that the layers take) with each supply every 6.43 µm, a seventh of the
bump pitch, and VSS half a mesh pitch from VDD. The bump sites lie on a 45 µm
grid for each supply, VSS half a bump pitch from VDD, where a supply's M8 and
M9 straps cross: 276 sites (140 VDD and 136 VSS) in runs C20 to C22. Each bump is taken
as a round pad 16 µm across, which feeds its own crossing and the four
crossings of its supply next to it (675 VDD and 672 VSS source points in the
sign-off configuration, ``make cluster-power-sources``).

The centre straps answer the way the IR analysis loads a tile: the tile is one
node joined to the middle of each of its M6 supply straps, so its whole current
enters on its vertical centre line, and the M6 straps carry it there from the
nearest M7 strap. A column whose regular M7 straps miss that line by more than
0.7 µm gets a strap of each supply short of one, both set evenly about the line
where both are short.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - Tile (power check of run T6)
     - 89.6 mW
   * - Top logic (cluster less eight tiles, first estimated at 8 mW)
     - 22.8 mW
   * - Cluster (power check of ``cluster-full6``)
     - 739.7 mW (1.06 A at 0.70 V)

The IR analysis takes 4 mW for each ``fakeram_256x64`` and 7 mW for each
``fakeram_256x128``. The static IR drop limit of 3% per rail is shared between
the levels, since their drops add. The tile gets 1.0% and the cluster 2.0%,
7 mV and 14 mV of each rail at the nominal 0.70 V. Each level's share is
checked by the IR check of that level, which the tile passes in run T6
(0.47%).

With each tile counted at the 89.6 mW of its own sign-off run, 2.7 W/mm² over
the L, the first mesh of 1.6 µm straps every 45 µm dropped 7.07% on VDD and
7.36% on VSS (sign-off run ``cluster-full3`` on run C17), and 2 µm straps every
9 µm with one source point a bump 3.59% and 3.53% (run C19). The grid above
with 16 µm pads drops 1.71% on VDD and 1.40% on VSS (run C20, sign-off partial
run ``try-c20``). With one source point a bump, the same grid dropped 2.23% and
2.20% on C19's layout (experiment E3 in ``runs/cluster_supply_and_slew.rst``):
the pads are a requirement on the die's bumps, which the integration notes
state.

Clock
=====

``clk`` enters at the notch's inner corner, and the longest route of the
top's tree runs west and south to T0. The top's tree is balanced to each
tile's ``clk`` pin earlier than to the top's own flops by that tile's own
insertion delay, as the tile's timing view reports it (251 to 297 ps at SS
for the routed tile), so that registers on both sides of a tile boundary see
the clock within 30 ps. The tree is built from ``BUFx8`` to ``BUFx24`` cells
at steps of 120 µm. In the routed top of run C22 it reaches the top's flops
in 609.7 to 661.0 ps at SS (mean 633.0 ps) and the tiles' clock pins in 418.2
to 446.1 ps (``make clock-figures``). With ``BUFx4`` to ``BUFx12`` at the
default steps it took 29 levels, which left the reset ports' bound of one
cycle no room.

The tile's tree reaches its flops in 232.5 to 252.8 ps at SS and its macro
clock pins in 240.6 to 248.4 ps (run T6, ``make clock-figures``). The macro clock pins are balanced with the flops. Taking the macro clock
pins one buffer level up the tree, for a 30 ps lead and more hold margin at
the macro inputs, brought them no earlier and raised the hold buffers from
1,347 to 1,543, so the tile keeps them balanced.

The port registers of each router port stand within 30 ps of their mean
clock arrival, which is the reference of their 400 ps budgets. ``pclk``
enters on the south edge next to the APB slave, and the test clock mux stands
beside the slave.

Spare cells
===========

From release 1.2 both levels carry spare cells, so that a small logic fix can
be made in the metal layers alone. The spares stand in islands among the
logic they would serve. Every placed standard cell has a spare within 30 µm
and a spare of each kind of the whole kit within 60 µm. A spare's inputs are
tied low and its output is left open, so it has no function until a fix
wires it in.

Kit
---

Gates are LVT, because a fix that takes a spare adds wire to a path, and the
fastest cell leaves the most time for that wire (see Island distance). Flops
are RVT, as are most of the design's registers, so a spare flop has the
clock-to-output delay and hold of the registers around it. NAND2, NOR2,
XOR2, XNOR2 and AO22 come at x1, the smallest drive that the flow uses.
Inverters and buffers come at x2, and at x4 in the larger islands, to drive
the wire of a detour. AND2, OR2 and OA22 come at x2, the smallest that the
kit offers.

There are two kinds of island. A whole island holds the eight kinds of the
base kit once. It serves the cells that are nearer to it than to any other
whole island, and where 1% of them, rounded, is more than eight, it holds
that many: the base kit followed by the extras in the order of the table,
which starts again after the twelfth. A small island holds four spares
(INVx2, BUFx2, NAND2x1 and NOR2x1), enough to invert, buffer or gate a
signal. Small islands fill the gaps between whole islands, mostly among the
port buffers on the level's edges and the repeaters in the channels.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Base kit
     - Small island
     - Place among the extras
   * - Inverter
     - ``INVx2_ASAP7_75t_L``
     - 1
     - 1
     - 5
   * - Inverter
     - ``INVx4_ASAP7_75t_L``
     -
     -
     - 1
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
     -
   * - Buffer
     - ``BUFx4_ASAP7_75t_L``
     -
     -
     - 4
   * - NAND
     - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 1
     - 2
   * - NOR
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 1
     - 3
   * - AND-OR
     - ``AO22x1_ASAP7_75t_L``
     - 1
     -
     - 9
   * - OR-AND
     - ``OA22x2_ASAP7_75t_L``
     - 1
     -
     - 10
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     -
     -
   * - XNOR
     - ``XNOR2x1_ASAP7_75t_L``
     -
     -
     - 8
   * - AND
     - ``AND2x2_ASAP7_75t_L``
     -
     -
     - 6
   * - OR
     - ``OR2x2_ASAP7_75t_L``
     -
     -
     - 7
   * - Flop
     - ``DFFHQNx1_ASAP7_75t_R``
     -
     -
     - 11
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     -
     - 12
   * - Tie low
     - ``TIELOx1_ASAP7_75t_R``
     - one for up to 12 spares
     - one
     -

Every input of a spare is on the output of a ``TIELOx1`` of its island, and
every output is open. The flops' D, SI, SE and CLK pins are tied like the
gates' inputs, so a spare flop hangs on no clock net and is on no scan chain.
Spares are named ``spare_<island>_<n>``, ties ``spare_tie_<island>_<k>`` and
tie nets ``spare_low_<island>_<k>``, since a netlist may not give a cell and
a net the same name.

Island distance
---------------

A fix that takes a spare at distance D from the logic routes a net out to the
spare and back, which adds about 2D of wire. The added delay at SS is
estimated by Elmore's formula with the platform's signal wire
(r = 32.3 Ω/µm, c = 0.173 fF/µm), an LVT ``INVx2`` driving the net out
(R_d about 2.5 kΩ, the slope of its SS delay table), an LVT ``NAND2x1`` spare
driving back (R_s = 5.1 kΩ) and about 17 ps of the spare's own delay (t_s),
with D in µm:

  t = (R_d + R_s) · c · D + r · c · D² + t_s = 1.315 D + 0.00559 D² + 17 ps

At D = 30 µm this is 61 ps, about 6% of the 1.0 ns period. A metal-only
fix cannot resize the cell that drives the detour, and a register is often
that cell: a ``DFFHQNx1`` (RVT, about 7.8 kΩ) gives the spare about 98 ps of
slew at 30 µm, and with the spare's slower response (about 38 ps) the detour
costs about 110 ps. The complex kinds (flop, XOR, AND-OR, OR-AND) stand in
the whole islands only and are allowed twice the distance, 60 µm, where the
same formula gives 117 ps from an LVT driver and about 190 ps from a
register.

The budget is taken from the slack that the level's paths have at SS. The
final stage of each level counts the timed endpoints whose setup slack covers
each of these delays (``eco2.endpoints.rpt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Timed endpoints
     - At least 61 ps
     - At least 110 ps
     - At least 116 ps
     - At least 200 ps
     - Run
   * - Tile
     - 13,566
     - 99.9%
     - 97.0%
     - 96.7%
     - 90.5%
     - S14
   * - Top
     - 15,135
     - 99.6%
     - 98.6%
     - 98.4%
     - 94.9%
     - S14

A fix on a path with less slack than the delay that its spare adds needs a
nearer spare or a spare buffer beside the driver. The paths into the macros'
inputs, which must keep 50 ps of slack at the pins, count among those.

Every placed standard cell must have a spare within 30 µm, and a spare of each
kind of the whole kit within 60 µm, measured along x and y as wires run, on
the final placement (``make eco2-reach``). Legalization moves spares off their
island's point, so the islands are planned inside those distances, at 26 µm
and 52 µm: planned at 30 µm, 7 cells of the top ended up to 30.8 µm from a
spare (trial run S7).

Island placement
----------------

The islands follow the data flow. Each region of the logic gets a first
island (its seed) at the region's register nearest the centre of the
region's registers, so that it stands among the region's flops and the logic
between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Instances
   * - Tile
     - Load unit and operand ports
     - ``u_load``, ``u_operand_ports``
   * - Tile
     - Read select and gather network
     - ``u_gather``, ``g_read``
   * - Tile
     - Array
     - ``u_array``
   * - Tile
     - Exponent registers
     - ``u_exponents``
   * - Tile
     - Writeback
     - ``u_writeback``
   * - Tile
     - Controller and BIST engine
     - ``u_control``, ``u_bist``
   * - Top
     - Router
     - ``u_router``
   * - Top
     - Broadcast
     - ``u_broadcast``
   * - Top
     - Collector
     - ``u_collector``
   * - Top
     - APB slave and register block
     - ``u_apb_slave``, ``u_regs``
   * - Top
     - MBIST controller
     - ``u_mbist``

In the top the router's seed stands by the notch, the broadcast's in the
channels and the collector's among the column heads. A region whose registers
are spread over the level, such as the MBIST controller with a return
register near each tile, gets its seed near the middle of the spread.
The seeds are whole islands. Further whole islands are then added one at a
time, each where it covers the most cells still out of reach, at the
standard cell nearest that place, until every placed standard cell has a
whole island's point within 52 µm. Small islands are then added the same
way until every cell has an island point within 26 µm. Each island's spares
and ties are legalized into free sites near its point, with every cell of the
routed layout locked (see Base-layer change).

.. list-table::
   :header-rows: 1

   * - Level
     - Whole islands
     - Small islands
     - Spares
     - Ties
     - Standard cells
     - Spares per cell
     - Farthest cell from a spare
     - Farthest cell from a kind of the kit
     - Farthest spare from its point
     - Run
   * - Tile
     - 12
     - 15
     - 361
     - 45
     - 29,309
     - 1.23%
     - 26.3 µm
     - 54.0 µm (XOR2)
     - 14.3 µm
     - S14
   * - Top
     - 35
     - 55
     - 616
     - 100
     - 29,284
     - 2.10%
     - 26.7 µm
     - 55.9 µm (XOR2)
     - 22.2 µm
     - S14

The standard cells are those of the routed layout without fillers, decaps and
tap cells, and the top's are its own, without the tiles. The top holds about
2% because many of its islands serve few cells in its margins, channels and
strips: its whole islands hold at least eight spares and its small islands
four, which is more than 1% of the cells they serve.

.. figure:: images/tile_eco2_islands.png
   :width: 60%

   The tile of run S14, with placed cells in grey, macros in blue, spare cells
   in red and each island's planned reach as a red outline
   (``make eco2-pictures``).

.. figure:: images/cluster_eco2_islands.png
   :width: 80%

   The top of run S14, drawn as the tile above, with the tiles in blue.

Size of a fix
-------------

A metal-only fix is expected to change a few gates in one region: up to about
10 cells within the reach of one island, and a few tens over the level. The
islands' reaches overlap (see the pictures above), so a cell often has more
than one island within reach, and a whole island holds every kind of the
base kit. A change of release 1.1's size is beyond any metal-only change.
Its cones held 642 cells, mostly in the router, and it added 784 cells, more
than the 616 spares of the whole top, of which 127 stand within 30 µm of a
router register (run S14). Such a change is made on the base layers, as
release 1.1 was.

Metal-only changes
------------------

A metal-only change may alter wires and vias from M1 up, and never the base
layers, so every cell keeps its place. In the tile it keeps to M1 to M6
inside the released abstract's obstructions, with the pins unchanged,
because the top's wires cross the tiles on M7. At the top it keeps to M1 to
M7. Neither touches M8 or M9, which carry the supply. In ASAP7 the cells'
pins are on M1. A spare is therefore taken on M1 and M2, by cutting its inputs
off the tie net and wiring them to the logic, and by wiring its output to its
loads. A spare flop taken into use needs its clock pin on a clock net, and
stays off the scan chains unless its SI and SE pins are wired into a chain.
A change in the tile changes all eight tiles, since the top places the same
tile cell eight times. The spares of each level are listed for the chip team
in the hand-off (``tct_tile.spares.txt``, ``tct_cluster.spares.txt``) with
their cell, place and island.

Base-layer change
-----------------

Release 1.2 put the spares into the routed layouts of the release before as a
base-layer change, the tile's into release 1.0's routed tile and the top's
into release 1.1's changed top, together with the top's three new scan flops
(see the specification, section Release 1.2). The new cells were legalized
into free sites with every cell of the routed layout locked, and only the
nets of the change were routed.

Some nets keep their wires exactly (held nets):

* clock nets,
* port nets,
* nets on a pin of a macro (tile) or of a tile (top),
* constant nets,
* nets whose driver has less than 250 ps of setup or 30 ps of hold slack on
  extracted wires,
* nets with wires above the layers that the change routes on: on M5 or M6 in
  the tile, on M7 (across the tiles) at the top.

No new cell may stand under a held net's wires on M1 or M2, which are
placement blockages while the new cells are legalized. A port net routed
again broke the level's edge at its pin (trial run S1), and a repeater's net
with 49 ps of setup slack lost 34 ps when it was routed again (S4). With a
setup floor of 100 ps, the nets of one path between the APB slave and the
register block were released one by one and lost 89 ps together (S9). Any
other net whose M1 or M2 wires cover a new cell's pin, or any part of a new
flop, is routed again with the nets of the change: 161 nets in the tile and
258 in the top (run S14). The one held net that is routed again is the top's
clock leaf net of the three new scan flops, because it gains their clock
pins.

The tile routes the change on M2 to M4, and M5 and M6 keep their wires. The
top routes it on M2 to M7, because the nets released in the router's and
the collector's crowded regions did not fit below M5 (global routing
overflowed on M2 to M4 in trial run S3) and left five markers below M7
(S11). The top's nets across the tiles on M7 are held: one of them, routed
again beside the operand wire of ``g_tile[1].u_tile/op_data[86]``, added
11 fF to it and broke its slew limit at sign-off (S10), and closing M7 over
the tiles sent the released nets round them instead (S12). The change's
wires keep a track clear of the clock wires on the tree's layers, since a
released net beside a clock net of the collector took about 12 ps of hold
from a scan path (S10). The top's clock leaf net keeps to the tree's layers, M4 to
M7.

Estimates
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Replaced by
   * - Operand alley contents
     - 280 µm²
     - cell area by region of a placed tile
   * - Top logic power
     - 8 mW
     - power of the top at the workload's activity
   * - Macro timing
     - typical-only Liberty at 0.70 V, 25 C
     - not replaced, so every macro path figure stays an estimate
