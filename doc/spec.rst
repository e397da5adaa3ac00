=======================================
zaragoza-tct tensor-contraction cluster
=======================================

The cluster computes batched complex matrix products for a quantum-circuit
simulation accelerator. The host lowers each contraction to a sequence of
matrix multiplies and sends operands and commands as 256-bit lines on one
operand stream. Eight tiles each compute C += A·B on a 32×32 block of C, 64
deep per step, and return C on a shared 256-bit result stream. The cluster
runs at 1.0 GHz on ASAP7 and holds 80 SRAM macros. Tensor contraction as the
primitive of an accelerator is described in *RNGD Tensor-Contraction
Processor*, section 1.1 (Tensor Contraction vs Matrix Multiplication), and the
overlap of loading with computing in section 6.1 (Dual-Context Execution).
Operands use block floating point, as in *Compute Substrate for Software 2.0*,
section Hardware (block-based 8-bit floating point).

Design levels
=============

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off name
     - Copies
     - Top routing layer
   * - Tile (hardened)
     - ``tct_tile``
     - ``tile``
     - 8
     - M6
   * - Cluster (top)
     - ``tct_cluster``
     - ``cluster``
     - 1
     - M7

M8 and M9 carry power only. The tile has a parameter ``COLS`` (array columns,
default 4, accepted range 3 to 5) taken from the package ``tct_pkg``. The
cluster instantiates its tiles without overriding it. The RTL is frozen at
commit ecf9401: the first full pass of both levels to GDS and sign-off (tile
run T5, top runs C11 to C16) called for no change to it, and a later change
needs a failing test or report as its reason.

A tile contains the following units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Load unit
     - Takes operand lines for the tile, applies the LOAD's index
       permutation, writes each line as four words into the four banks of
       one operand set in one cycle, and captures exponent lines.
   * - Operand banks
     - Eight ``fakeram_256x64`` macros in two sets (banks 0 to 3 and 4 to 7).
       The load unit fills one set while the array reads the other.
   * - Read select and gather network
     - Four read registers per set, each behind a 4:1 select of the set's
       banks, which puts the words of a read into index order. The gather
       network selects the active set, picks the elements by layout and
       presents one k per cycle at the array edge.
   * - Array
     - 2 × ``COLS`` output-stationary complex multiply-accumulate elements.
       A moves east and B moves south.
   * - Exponent registers
     - 2 sets × 64 exponents × 8 bits (32 for A rows and 32 for B columns in
       each set).
   * - Writeback
     - Aligns finished sums by exponent and adds them into two
       ``fakeram_256x128`` result banks, and reads C out for DRAIN.
   * - Controller
     - Command queue, step sequencer, read address generation and credit
       return.
   * - BIST engine
     - Runs one march element at a time on all ten macros through the
       collars, and keeps a sticky fail flag per macro.

The top contains the operand port registers and command router, the operand
broadcast, the result collector, the APB slave and register block, the MBIST
controller and the reset synchronizers.

Every SRAM, clock gate and synchronizer is instantiated through a wrapper:
``tct_sram_256x64`` and ``tct_sram_256x128`` (with the BIST collar, the macro
is ``u_ram``), ``tct_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable tied to
``test_mode``), ``tct_clock_mux`` and ``tct_sync`` (plain flops, two stages by
default, no logic between them). A tile has at most one clock gate per unit,
and the enable of every clock gate includes its unit's reset, so a
synchronous reset reaches a gated unit.

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Open while
   * - Array
     - 24 cycles after each read of A, or reset
   * - Load unit
     - The registered valid bit of a line, or reset
   * - Exponent registers
     - An exponent write, or reset
   * - BIST engine
     - A start, a running element, its pipeline or its done pulse, or reset

The load unit's input data register is on the free clock, because
``op_valid`` arrives too late at the tile to drive a clock gate enable.

Number of array columns
-----------------------

The tile is sized for about 27,000 cells and the cluster for about 228,000.
Synthesis is held to twice the estimates of each level's own logic: at most
54,000 cells for the tile (about 27,000 estimated) and 24,000 for the top
(about 12,000 estimated). The sign-off size check counts them against 1.5
times its base of 36,000 and 16,000 cells.
The tile was synthesized at each accepted number of columns (commit bb85ca7).

.. list-table::
   :header-rows: 1

   * - ``COLS``
     - Cells
     - Distance from 27,000
   * - 3
     - 23,228
     - 3,772
   * - 4
     - 25,092
     - 1,908
   * - 5
     - 28,881
     - 1,881

Four and five columns are equally near the target, since 27 cells are less
than one small RTL change moves. ``COLS`` is 4 because five columns leave only
7 cycles of the step limit and four leave 783 (see Step time). At four columns
the cluster comes to about 216,600 cells.

Data formats
============

Elements and words
------------------

An element is a complex number with 8-bit two's-complement mantissas, 16 bits
in all, real part in bits [7:0] and imaginary part in bits [15:8]. A 64-bit
bank word holds four elements, element e in bits [16e+15:16e]. Each A row i
and each B column j (0 to 31) has an 8-bit two's-complement exponent,
``eA[i]`` and ``eB[j]``.

A C element is 64 bits, real part in [31:0] and imaginary part in [63:32],
each a 32-bit two's-complement integer scaled by 2^e_out. A 128-bit result
word holds two C elements of one row, the element with even j in [63:0].

Sums
----

For one output element a step forms the exact complex sum over its 64 k:

  s = Σ_k A[i][k] · B[k][j]

The real part is Σ (Ar·Br − Ai·Bi) and the imaginary part Σ (Ar·Bi + Ai·Br).
The real part of one product lies within −32,640 to 32,640 and the imaginary
part within −32,512 to 32,768, so each part of s lies within −2,088,960 to
2,097,152. Accumulators are 24 bits wide and never overflow.

Alignment
---------

The sum is scaled to C's exponent with

  shift = eA[i] + eB[j] − e_out

computed exactly (range −383 to +382). Each part p of s (real and imaginary
alike) is aligned as follows.

* For shift ≥ 0 the aligned value is sat32(p · 2^shift).
* For shift < 0 the aligned value is floor(p / 2^−shift), an arithmetic right
  shift that truncates toward minus infinity. A right shift of 22 or more
  gives 0 for p ≥ 0 and −1 for p < 0.

sat32(x) clamps x to the range −2^31 to 2^31 − 1.

Overwrite and accumulate
------------------------

An overwriting STEP stores C = aligned for every element and records its
``e_out`` as the tile's stored exponent for C. An accumulating STEP stores
C = sat32(C_old + aligned), part by part, and aligns with the stored
exponent. If an accumulating STEP carries an ``e_out`` that differs from the
stored one, the stored one is used and the tile pulses ``op_eout_error``,
which sets the tile's bit in the ERROR register.

The stored exponent takes the ``e_out`` of an overwriting STEP when that
STEP starts. ``op_eout_error`` pulses one cycle after a mismatching
accumulating STEP starts.

A reset sets the stored exponent to 0 and keeps the banks, the exponent
registers and the layout of every operand. C and the exponents count as
unknown after a reset until they are written, so every operand and exponent
must be loaded before a STEP uses it, and C is defined only after an
overwriting STEP.

Commands
========

The operand stream carries 256-bit lines. A line with ``op_head`` = 1 is a
command header and any other line is payload. Header fields are bit ranges of
``op_data``. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Command
     - Field
   * - [3:0]
     - all
     - Opcode: 0 NOP, 1 LOAD, 2 STEP, 3 DRAIN. Values 4 to 15 are malformed.
   * - [11:4]
     - all
     - Tile mask, bit t for tile t. A zero mask is malformed for LOAD, STEP
       and DRAIN.
   * - [13:12]
     - LOAD
     - Operand: 0 A mantissas, 1 B mantissas, 2 exponents. Value 3 is
       malformed.
   * - [14]
     - LOAD, STEP
     - Operand set.
   * - [15]
     - LOAD (A, B)
     - Layout: 0 layout K, 1 layout O.
   * - [15]
     - STEP
     - 1 accumulate, 0 overwrite.
   * - [16]
     - LOAD (A, B)
     - Line direction: 0 along the outer index u, 1 along the inner index v.
   * - [23:16]
     - STEP
     - ``e_out``, two's complement.
   * - [23:16]
     - DRAIN
     - Tag.
   * - [39:19]
     - LOAD (A, B)
     - Permutation, seven 3-bit fields f[0] to f[6], f[b] in bits
       [19+3b+2:19+3b]. The fields must be a permutation of 0 to 6, else the
       header is malformed. The fields are ignored for exponents.

For example, a LOAD of A into set 0 of every tile in layout K, direction 0,
with the identity permutation (bits [39:19] = 0x1AC688) is
``op_data[39:0]`` = 0xD634400FF1.

Every tile executes its commands as if one at a time in stream order. A STEP
uses the operands of every LOAD to its set that came before it in the stream
and of none that came after it. A DRAIN returns C as left by every STEP before
it and by none after it. The router and the tile enforce this order with the
credits and interlocks described below, and the host needs no waits of its
own.

LOAD
  Writes one operand of one set in every masked tile. An A or B LOAD has
  exactly 128 payload lines and an exponent LOAD exactly two. The load unit
  writes one line per cycle and takes no command credit.

STEP
  Computes the 32×32 block from the operands and exponents of its set, and
  overwrites or accumulates C. It enters the tile's command queue.

DRAIN
  Streams the tile's 512 C words on the result stream, each with the DRAIN's
  tag. It enters the tile's command queue.

NOP
  Is taken by the router and has no effect. Its mask may be zero.

Router rules
------------

A header is taken into the operand port register. ``op_ready`` is 0 in the
two cycles after a header is taken and stays 0 while the header waits for its
credits, so no payload line is taken before the router knows that every
masked tile has room. A header whose credits are free therefore costs two
idle cycles at the port (the cycle in which a header is decided is given in
Ports and registers, section Operand stream). The header is decoded into
registers in the cycle after it is taken, and the credit check is a register, so a waiting header
sees a returned credit one cycle after the count has taken it. A NOP or a
malformed header never waits. A header that waits for one tile holds the
whole stream, because the broadcast is shared.

* A malformed header sets ERROR.bad_header and is not forwarded. The lines up
  to the next header are dropped without setting any other error bit.
* A header (malformed or not) that arrives before the last payload line of an
  A, B or exponent LOAD ends that LOAD. ERROR.short_load is set, and the
  header waits in the port register while the router sends the missing lines
  to the LOAD's tiles as all-zero payload, one per cycle from the cycle after
  the header is taken. The header is then handled.
* A payload line where none is expected (after a NOP, STEP, DRAIN or complete
  LOAD) is dropped and sets ERROR.stray_line.
* While CONTROL.enable is 0, ``op_ready`` is held at 0 and lines wait at the
  port. A header already waiting and a zero fill in progress still complete.

Credits
-------

The router keeps two kinds of credit for every tile.

Command credits
  The command queue of a tile holds four entries (STEP and DRAIN). A STEP or
  DRAIN header waits until every masked tile has a free entry, and takes one
  from each. The tile returns one with a pulse on ``op_credit_cmd`` when an
  entry leaves its queue.

Step counts
  The router counts the STEPs that may still read each set, per tile and set
  (3 bits). A STEP header adds one to the count of its set in every masked
  tile. The tile pulses ``op_credit_set[s]`` when a STEP no longer needs
  set s, which is when the last word of its last block has read its
  exponents. That pulse subtracts one. A LOAD header for set s waits until
  the count of set s is zero in every masked tile, so a LOAD never overwrites
  operands or exponents that a queued or running STEP still reads. A count
  never exceeds 6 (four STEPs queued, one running and one finishing its
  alignment), so 3 bits hold it.

The top registers every credit pulse once on its way to the router, so a
credit counts one cycle after the tile's pulse. A credit taken and a credit
returned in the same cycle leave the count unchanged.

Operand storage
===============

Set s holds banks 4s to 4s+3, and operand bank b of set s is tile bank 4s+b.
Each operand occupies 128 addresses of its set, A at 0 to 127 (base 0) and B
at 128 to 255 (base 128). In each set, each operand has its own layout, chosen by
the layout bit of its LOAD. Layout K is natural for A and layout O for B. The
other layout of each holds the transposed form, so the host can stream an
operand whose storage is transposed, which the line permutation alone cannot
do.

Let o be the output index of the operand (row i of A, column j of B, 0 to
31) and k the contracted index (0 to 63). X stands for A or B.

.. list-table::
   :header-rows: 1

   * - Layout
     - Word (u, v)
     - Element e of the word
     - Bank
     - Address
   * - K (bit 0)
     - (o, q), o 0..31, q 0..15
     - X[o][4q+e]
     - (o + q) mod 4
     - base + 16·(o div 4) + q
   * - O (bit 1)
     - (k, p), k 0..63, p 0..7
     - X[4p+e][k]
     - (k + p) mod 4
     - base + 8·(k div 4) + p

In X[o][k] notation B[k][j] is X[j][k]. Because of the skew, the four words of
any row or column of a 4×4 block of words lie in four different banks, so a
line of four words is written in one cycle whichever index it runs along.

Line coordinates and permutation
--------------------------------

A line carries four words with consecutive values of one index, lane l (0 to
3) in ``op_data[64l+63:64l]``. The 7-bit line coordinate c is formed as
follows, its upper bits always from u.

.. list-table::
   :header-rows: 1

   * - Direction
     - Lane l holds word
     - Coordinate c
     - Layout K
     - Layout O
   * - 0
     - (4·ug + l, v)
     - {ug, v}
     - ug 3 bits, v 4 bits
     - ug 4 bits, v 3 bits
   * - 1
     - (u, 4·vg + l)
     - {u, vg}
     - u 5 bits, vg 2 bits
     - u 6 bits, vg 1 bit

Payload line n (0 to 127) of the LOAD has coordinate c = perm(n), with
c[b] = n[f[b]] for b = 0 to 6. The identity permutation sends lines in
coordinate order.

An exponent LOAD has two payload lines. Byte i of line 0 (bits [8i+7:8i]) is
eA[i], and byte j of line 1 is eB[j]. The set bit selects the exponent
register set. Layout, direction and permutation do not apply.

Reads for one pass
------------------

A pass computes rows i0 and i0+1 (i0 even) against a group of ``COLS``
columns. For each group of four k (k = 4q to 4q+3) the array needs the
following words, each group at one address across distinct banks.

.. list-table::
   :header-rows: 1

   * - Operand and layout
     - Words per four k
     - Banks
   * - A, layout K
     - (i0, q) and (i0+1, q)
     - 2
   * - A, layout O
     - (4q+m, i0 div 4), m = 0..3
     - 4
   * - B, layout O, column quad r
     - (4q+m, r), m = 0..3
     - 4
   * - B, layout K, column quad r
     - (4r+m, q), m = 0..3
     - 4

Each group of four k has four read cycles of the set. Cycle 0 reads A and
cycle 1 the B quad. At 3 and 5 columns a group can span two column quads, so
cycle 1 reads the first and cycle 2 the second, if there is one and it is
below quad 8. The last cycle is idle. A takes two banks in layout K and four
in layout O, and a B quad takes four, so a group reads at most 8 of the set's
16 bank slots at four columns and 12 at three and five. Column quad 8 and
above is never read and gives zeros, and the writeback drops columns 32 and
above.

The read register for word m of a read takes bank (m + x) mod 4, so the
words land in index order and the gather network only picks elements.

.. list-table::
   :header-rows: 1

   * - Read
     - x
   * - A, layout K
     - (i0 + q) mod 4
   * - A, layout O
     - p mod 4, with p = i0 div 4
   * - B, layout K
     - q mod 4
   * - B, layout O, column quad r
     - r mod 4

In ``mbist_mode`` x is 0 and each read register shows its own bank. The
layout changes the selects, but not the read latency.

Tile pipelines
==============

Load path
---------

The cluster's operand port reaches the bank write of the farthest tile in 5
clock edges, against a limit of 6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - Operand port register
     - H-strip, at the pins
   * - 2
     - Column register
     - Channel between the middle and north rows (column 2 in the H-strip)
   * - 3
     - Tile input register
     - Tile, at the south pins
   * - 4
     - Load write register (address, write data, enables), shared by both
       sets
     - Tile, beside the operand alleys
   * - 5
     - Macro capture
     - Operand bank

The load unit computes the coordinate, bank and address between edges 3 and
4. The path from the load write register to the macro pin holds only the
collar. The exponent registers are written at edge 4. A header leaves the
hub one cycle after payload, after its decode stage, so a header is sampled
at the tile input register at edge 4.

Read path
---------

Each operand has its own read address register, which reaches the array
edge register in 4 edges at four columns. At 3 and 5 columns the first B
quad waits one cycle in a staging register, which makes 5 edges against the
limit of 5. The array's operand schedule fixes this latency, so neither the
macro input nor the macro output path may gain a stage.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Read address register
   * - 1
     - Macro capture of the address
   * - 2
     - Read register after the 4:1 bank select
   * - 3
     - Gather register
   * - 4
     - Array edge register (staging register at 3 and 5 columns)
   * - 5
     - Array edge register at 3 and 5 columns

The macro input path holds only the collar between register and pin. The
macro output path holds only the 4:1 select between ``rd_out`` and the read
register.

Array and writeback
-------------------

A is read one cycle before B (two at 3 and 5 columns). Row r of A is
delayed r + 1 cycles after its edge register (r + 2 at 3 and 5 columns) and
column c of B is delayed c cycles. A moves east and B south through the
operand registers of the elements. Each element is pipelined in two stages,
four 8 × 8 products and then the complex add with its 24-bit accumulate. The
first-k and last-k flags travel with A. On the last k the sum also goes into
the element's drain register, and the next pass starts without a gap.
Element (1, ``COLS`` − 1) signals the end of the block.

The writeback takes the 2 × ``COLS`` sums of a pass as 128-bit words, one
word a cycle, alternating banks (bank 0 word 0, bank 1 word 0, bank 0 word 1
and so on). A block is 4 words at four columns and up to 6 at three and
five. Each result bank reads on one parity of cycle and writes on the other.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - W0
     - Word, valid lanes and element column
   * - W1
     - Drain register selected, exponents read
   * - W2
     - Right shift = 31 + e_out − eA − eB, old word's read address register
       loaded
   * - W3
     - Sum placed at bit 31 and shifted right arithmetically, the shift
       clamped to 0 to 55
   * - W4
     - Saturated to 32 bits
   * - W5
     - Added to the old word and saturated (overwrite takes the aligned
       value, a lane outside the block keeps the old value), into the write
       data register shared by both result banks

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Array edge to last element (skew)
     - ``COLS`` + 1
   * - Element pipeline
     - 2
   * - Block done to last C word written
     - about 12 at four columns, 2 more at three and five

Element (i, j) of C is stored in result bank i mod 2 at address
16·(i div 2) + (j div 2), lane j mod 2.

Step time
---------

A STEP makes 16 row pairs × ceil(32 / ``COLS``) column groups passes of 64
cycles each, row pair outer and column group inner. The step time is counted
from the cycle the STEP header is taken at the operand port, with the tile
idle and its operands loaded, to the cycle its last C word is written. It is
the pass cycles plus the fill, which is the header path, the read path, the
array skew, the element pipeline and the writeback of the last pass.

.. list-table::
   :header-rows: 1

   * - ``COLS``
     - Passes
     - Pass cycles
     - Limit
     - Fill allowed
     - Measured
   * - 3
     - 176
     - 11,264
     - 12,000
     - 736
     - 11,287
   * - 4
     - 128
     - 8,192
     - 9,000
     - 808
     - 8,215 to 8,217
   * - 5
     - 112
     - 7,168
     - 7,200
     - 32
     - 7,193

The limit is 9,000 cycles at four columns and scales by 4 / ``COLS``. The
measured figure runs from the STEP header at the tile input register to the
set's credit return, so the fill is 23 to 25 cycles. At 3 and 5 columns it
comes from the testbench built at that width outside sign-off. The tile
pulses ``op_credit_cmd`` 3 cycles after it samples a STEP that starts at once
and loads its first read address a cycle later. The set's credit returns 2
cycles after the last word of the last block has read its exponents (W1).

At the cluster ports the step time is the interval between the first beats
of successive DRAINs, each queued right behind its STEP. The cluster
testbench's workload run measures 8,217 cycles. Without drains the next STEP
starts its reads in the cycle after the last read of the one before, so a
tile completes one STEP every 8,192 cycles at four columns while the other
set loads.

DRAIN and the next STEP
-----------------------

A DRAIN streams the 512 C words in the order that the passes at four columns
write them. For row pair rp from 0 to 15 and column quad cq from 0 to 7 it
reads result bank 0 at addresses 16·rp + 2·cq and 16·rp + 2·cq + 1, then result
bank 1 at the same two addresses. Words 4p to 4p+3 of the DRAIN are block p
(rows 2rp and 2rp+1, columns 4cq to 4cq+3, p = 8rp + cq). Every word carries
the DRAIN's tag, and ``res_last`` marks the 512th.

The command queue runs in order. A DRAIN starts when the step sequencer is
idle, no block is waiting for its writeback and no earlier DRAIN is in
flight. It reads one word a cycle while it holds a result credit and the
writeback is idle. A ``res_credit`` pulse adds a credit one cycle later.

The STEP after a DRAIN starts at once. A block's writeback starts only when
the drain is idle or has already read bank 1 at the block's highest
address. Both go through C by row pair and, within a row pair, by column, so
the writeback of block p waits until the drain has read block p, at any
number of columns. A block of four words drains in about 20 cycles (see
Result collector), against the 64 cycles of a pass, so the array waits only
when the result port is held off.

The array pipeline is never frozen mid-stream. While two blocks wait for
their writeback, the sequencer holds the last group of four k of the pass,
and the gather network feeds zeros so that the accumulators keep their
value. Seen from the ports the array stalls when its writeback would pass
the drain.

A STEP on set s also waits in the tile until the load unit has no write to
set s in flight.

A drain read passes the address register, the macro and the read register
to the tile's result registers, 3 cycles from issue to ``res_valid`` at the
tile. With the result port free the first beat leaves the cluster about 6
cycles later.

Cluster top
===========

Operand router and broadcast
----------------------------

The operand port register and the router stand in the H-strip next to the
operand pins. The port register loads in 16 slices, each with its own copy
of ``op_ready`` and of the zero-fill select. The router decodes each header,
checks credits, forwards headers and payload to the masked tiles and sets
the error bits. It is idle when no header waits and no LOAD is in progress.
The broadcast carries the 256-bit line, the header flag and a valid per
tile. It has one register stage per tile column after the port register,
which drives the input pins of the three tiles of its column directly. The
tiles' credit, busy and error outputs are registered once at the top. Column 0 holds T0,
T3 and T6, column 1 holds T1, T4 and T7, and column 2 holds T2 and T5.

Result collector
----------------

Every tile has a landing register and a two-word buffer at the head of its
column. Each word is registered as it reaches the column head and enters the
buffer in the next cycle. The tile's two credits bound the words in the
landing register and the buffer together, and no ready signal crosses the
tile boundary.

Each column head holds a column pair register, because the wiring to the
merge has room for one pair path per column. It takes the pair of a full
buffer, round robin among the tiles of its column, and returns the two
credits in the next two cycles. A tile is eligible only once its buffer
holds two words. The column head registers the merge's take and loads its
next pair in the following cycle, so a column hands over at most one pair
every third cycle. The final merge takes the three column registers round
robin into the output register. A beat carries the two words, the first in
[127:0], with the tile number, the first word's tag and the second word's
``res_last``. A beat therefore holds C[i][4cq] to C[i][4cq+3] of one row, and
a DRAIN gives 256 beats. The order between tiles is free, and the words of
each tile stay in order.

``res_ready`` drives the hold enable of the output register directly from
the pin, and a skid register takes the beat already launched. Each 16-bit
slice of the output register holds on its own copy of ``res_valid``, all
equal. A word takes about 6 cycles from the tile's result pins to the
``res_*`` pins with the port free. One tile alone drains about two words
every 10 cycles, and eight tiles together keep the port at about 0.8 beats
a cycle.

APB slave and register block
----------------------------

The APB slave runs on ``pclk`` and the register block on ``clk``. Each access
crosses by a four-phase request and acknowledge with two-flop synchronizers
each way, and address and data are held stable while the request is high.
``apb_pready`` stays low until the acknowledge returns. Both halves of the
crossing are reset by both resets, ``rst_n`` synchronized into ``pclk`` and
``presetn`` into ``clk``. The core side acts only on a request that it saw
rise from 0. While the APB side's copy of the core reset is asserted it ends
every access with ``apb_pslverr`` = 1 and no effect. Every APB output is
driven from a register.

MBIST controller
----------------

On a start (only with ``mbist_mode`` = 1) the controller steps through the
six March C- elements. It sends each element to every tile as a
``bist_valid`` pulse with ``bist_elem``, waits for ``bist_done`` from every
tile, then sends the next. The first ``bist_valid`` reaches the tile pins 4
edges after the start write takes effect. Between elements the controller
adds 4 to 5 cycles from the last tile's ``bist_done`` to the next
``bist_valid``. The done and fail flags return through a register near each
tile, and the controller gathers the 80 fail flags for the registers.
From release 1.3 the controller reads the router's synchronized copy of
``mbist_mode`` (see Release 1.3).

Resets
======

``rst_n`` is the core reset, active low and asserted asynchronously. It
enters a three-flop synchronizer at the hub (flops with asynchronous clear,
not on a scan chain). The synchronized reset reaches each tile through two
register stages of its own, so the tile's ``rst_n`` port is synchronous. The
tile registers its ``rst_n`` pin once, and every unit of the tile uses that
copy. The top's own copy of the reset has three stages, one more than the
copy to the tiles, so the top and the tiles leave reset in the same cycle.
The last top stage is copied once for each hub unit (router, broadcast,
collector, MBIST controller and register block). Tile flops use synchronous
reset, and datapath registers that need no reset have none. ``presetn`` is the APB reset, active low. Either reset can
be asserted alone. ``clk``, and ``pclk`` unless ``test_mode`` is 1, must run
while a reset is asserted.

No port accepts a transfer while the logic behind it is in reset, whatever
the width of the reset pulse. Each pin is gated by the raw reset, so the
gating acts from the instant of assertion, and by the synchronized resets,
which hold it until the unit behind the pin has taken its reset. The core
reset synchronizer's output is cleared at once and stays 0 until the third
``clk`` edge after ``rst_n`` rises, and by then the unit's own reset copy is 0:

* ``op_ready`` = ``op_ready_q`` AND ``rst_n`` AND the core reset
  synchronizer's output AND the router's reset copy
* ``res_valid`` = ``res_valid_q`` AND ``rst_n`` AND the core reset
  synchronizer's output AND the collector's reset copy
* ``apb_pready`` = ``pready_q`` AND ``presetn`` AND the APB reset
  synchronizer's output
* ``apb_pslverr`` = ``pslverr_q`` OR (``pready_q`` AND NOT the APB side's copy
  of the core reset), and ``apb_prdata`` is 0 while that copy is 0. The copy
  is cleared at once by ``rst_n``, so an access that ends in the cycle in
  which ``rst_n`` falls ends with an error and read data 0, as in any earlier
  cycle.

Core reset alone
  Every ``clk`` unit is reset: the router (command credits 4, step counts 0,
  no LOAD in progress), the broadcast, the collector (buffers empty), every
  tile (queue empty, load unit idle, array and writeback idle, stored
  ``e_out`` 0, BIST engine idle, fail flags 0), the register block (CONTROL
  0x1, ERROR and MBIST 0) and the MBIST controller. Lines in flight are lost,
  and a result beat offered on the port is withdrawn, so no beat of a DRAIN
  that the reset cut is offered later. What a reset keeps in
  the tile is given under Overwrite and accumulate. The APB slave keeps
  running, and every access ends with ``apb_pslverr`` = 1 and no effect until
  its copy of the core reset has been released. That copy is synchronized
  into ``pclk`` from the top's reset, and is released at most 4 ``pclk`` edges
  after ``rst_n`` rises. ``op_ready`` rises again at the 7th ``clk`` edge
  after ``rst_n`` rises, or the 8th if the synchronizer's first flop misses
  the release, however short the pulse.

APB reset alone
  The APB slave and its half of the crossing are reset, and the core half of
  the crossing returns to idle. An access in progress is abandoned without
  ``apb_pready``. A write that was in progress takes effect at most once, and
  whether it takes effect is not defined. The register contents and the core
  are not affected, and streams, STEPs, DRAINs and an MBIST run continue. An
  access may start in the first ``pclk`` cycle after ``presetn`` rises.

Both resets
  Everything above is reset.

Modes
=====

The mode is set by three ports, which are held by case analysis in timing.
``test_mode`` and ``scan_en`` change only while the cluster is idle (no stream
traffic, every tile idle, no MBIST run). ``mbist_mode`` rises only after the
host has drained every tile that ran a STEP, and the host sends no STEP or
DRAIN until it has fallen. Operand lines may arrive during memory test,
because the operand port refuses them (release 1.1, ID version 0x02).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``mbist_mode``
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period
     - Timed paths
   * - func
     - 0
     - 0
     - 0
     - 1.0 ns
     - Operand, array, writeback, result and APB paths. Collars select the
       functional side.
   * - mbist
     - 1
     - 0
     - 0
     - 1.0 ns
     - BIST paths through the collars at speed, and APB reads.
   * - shift
     - 0
     - 1
     - 1
     - 5.0 ns
     - Scan shift. The APB slave is clocked from ``clk``.

The collars disconnect the banks from the load unit and the array while
``mbist_mode`` is 1, so a line that reached a tile then would advance the load
unit's pointers with no write behind them. The router therefore takes
``mbist_mode`` through a two-stage synchronizer at the notch, because the port
has no timing against ``clk``. Its ready register is loaded with 0 while the
synchronized copy is 1, and a register named frozen, the copy one cycle late,
holds every decision of the router on the line in its port register. A line
taken in the cycle in which the copy rises waits there, and nothing reaches a
tile, changes a count or sets an ERROR bit until frozen has fallen. The cycles
are given in the interface's memory test section.

Capture (``test_mode`` = 1, ``scan_en`` = 0) is not a timed mode. Its hold paths,
those between the core and the APB slave among them, are checked on the
routed top by the capture hold check (``make capture-hold``) at both corners
and without the exceptions of the clock crossings. The routed top of run C22
meets it by 8.4 ps at FF, and by 74.3 ps on the 62 crossing endpoints.

Memory BIST
===========

``bist_elem[6:0]`` is {clear, down, two_ops, op0_write, op0_value, op1_write,
op1_value}.

clear
  Clears the fail flags before the element.
down
  Addresses 255 down to 0, else 0 up to 255.
two_ops
  Two operations per address, else one.
opN_write, opN_value
  Writes the value to all bits, else reads and compares all bits with the
  value.

The engine runs the element on all ten macros of the tile at once, one
operation per cycle on each macro. It starts on the edge after ``bist_valid``
is registered, and only with ``mbist_mode`` = 1. Each operation passes an
operation register (one copy per macro alley), the macro and the functional
read register, and is then compared. A failing compare sets the macro's
sticky flag on ``bist_fail``. ``bist_done`` pulses on the edge of the last
compare, N + 5 cycles after the ``bist_valid`` edge for an element of N
operations per macro. The clear bit acts at the start of the element.

.. list-table::
   :header-rows: 1

   * - Element
     - Operations
     - ``bist_elem``
     - Operations per macro
   * - 0
     - {w0}, fail flags cleared
     - 0x48 (1001000)
     - 256
   * - 1
     - up {r0, w1}
     - 0x13 (0010011)
     - 512
   * - 2
     - up {r1, w0}
     - 0x16 (0010110)
     - 512
   * - 3
     - down {r0, w1}
     - 0x33 (0110011)
     - 512
   * - 4
     - down {r1, w0}
     - 0x36 (0110110)
     - 512
   * - 5
     - up {r0}
     - 0x00 (0000000)
     - 256

March C- makes 10 operations per address, 2,560 cycles in all, since the 80
macros run in parallel. Each element adds 5 cycles in the tile and the
controller's 4 to 5 cycles between elements, and the APB start and status
read add the crossing. From the APB write that starts MBIST to the first
status read that shows done, the cluster testbench's mbist run measures
2,729 cycles in release 1.1 (2,728 in release 1.0), against the limit of
12,000.

Macro m = 10t + b is bank b of tile t, with b = 0 to 7 for the operand banks
and 8 and 9 for result banks 0 and 1. The tile's ``bist_fail[b]`` is fail bit
m of the registers.

Scan
====

Every tile has six scan chains and the top has four, each of at most 1,600
flops. Chain n = 6t + c of the cluster is chain c of tile t for n < 48, and
chains 48 to 51 are the top's. In RTL ``scan_out`` is tied low and chains are
stitched after synthesis. Every scan flop shifts on ``clk`` at 200 MHz. In
``test_mode`` the test clock mux gives the APB slave ``clk`` in place of
``pclk``, and the clock gates are held open by their test enable. The reset
synchronizer flops have an asynchronous clear and are not on a chain, and no
chain ends on the first stage of a synchronizer.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns (func, mbist), 5.0 ns (shift)
     - Everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10.0 ns, asynchronous to ``clk``
     - APB slave and its half of the crossing

``clk`` enters at the inner corner of the notch. The top's tree is balanced
to each tile's ``clk`` pin earlier than to its own flops by that tile's own
insertion delay, so that registers on either side of a tile boundary see the
clock within 30 ps. Inside the tile the macro clock pins are balanced with
the flops.

The budgets of the router ports are counted from the mean clock arrival at
their port registers, so the clock's insertion delay moves the reference and
does not take from the budget. The port registers of one interface must stand
within 30 ps of that mean.

Crossings between ``clk`` and ``pclk`` pass only through ``tct_sync`` or carry
data held stable by the handshake, and are timed with a maximum delay of
1.0 ns and no hold check.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Boundary
     - Outside
     - Inside
   * - Router ports (``op_*``, ``res_*``)
     - 400 ps in and out
     - Port registers at the pins
   * - APB ports
     - 4 ns in and out of ``pclk``
     - Registered both ways
   * - Test ports (``scan_in``, ``scan_out``)
     - 2.75 ns in and out, shift mode
     - First and last flop of each chain
   * - Tile ports
     - Top keeps 650 ps
     - Tile keeps 350 ps, registers next to the pins
   * - Macro inputs
     - 50 ps setup slack at SS with the collars in place
     - Register, collar, pin

Timing is closed at SS (0.63 V, 100 C) with OCV and hold also at FF, with
30 ps setup and 8 ps hold uncertainty.

Release 1.1
===========

Release 1.1 adds the operand port's refusal during memory test (see Modes) as
an engineering change on the routed top of release 1.0. The tile is not
changed. The RTL, the testbench and the reference model of release 1.0 stay
as they are, so that the release 1.0 layouts rebuild from them, and the change
is kept as patches (``eco/rtl.patch``, ``eco/bench.patch``) that the build
applies to copies.

The patched RTL is synthesized as the release was. Simulation of 65,536
patterns on register states, ports and tile pins finds the registers whose
next state differs from the routed netlist's: 139, three of them new (the
synchronizer of ``mbist_mode`` and frozen). The equivalence check of the two
syntheses finds the same set. The fan-in cones of these registers in the new
synthesis hold 642 cells (639 gates and the three registers), and they are
copied into the routed database back to registers, ports and tile pins. The
repeaters in front of each changed register are kept and driven by its new
cone. A routed net that the cones read gets a buffer beside its driver (a tap)
where its setup slack before the change is under 100 ps, its driver is more
than 15 µm from the reading cell, or the new netlist gives it more than four
loads. Gates of the old cones that then drive nothing are removed.

The change's own targets are set on the figures of the frozen check, from the
cone size C = 642:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells added
     - at most 835
     - The cones, with taps and repair buffers within 30% of C (1.3 C).
   * - cells removed
     - at most 642
     - The old cones compute the same registers and are no larger than the
       new ones (C).
   * - cells moved, cells resized
     - 0
     - Every start cell is locked in placement and held from repair.
   * - nets rerouted
     - at most 1,926
     - One new net for each added cell (1.3 C), one removed net for each
       removed cell (C), and the old nets that gain or lose a pin or must
       make room for a new cell's pins (0.7 C), 3 C in all.

Release 1.2
===========

Release 1.2 adds spare cells to both levels, so that a later fix of a few
gates can be made in the metal layers alone, and puts release 1.1's three
new registers on a scan chain of the top. It is one base-layer change on the
routed layouts of the releases before, release 1.0's tile and release 1.1's
top, and keeps release 1.1's function, so ID version still reads 0x02. The
spare kit, the islands and the stages are given in the floorplan, section
Spare cells, and the testbench cases of the memory test that release 1.1 left
open are a patch of their own (``eco/bench2.patch``).

The change's own targets are set on the figures of the frozen check, from
the island plan (tile 361 spares and 45 ties, top 616 spares and 100 ties,
run S14) and the scan change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Derivation
   * - cells added
     - at most 406
     - at most 727
     - The spares and ties of the island plan, and in the top the three scan
       flops and at most eight repair buffers on the scan flops' data and
       scan inputs, for hold and slew (five in run S14).
   * - cells removed
     - 0
     - at most 3
     - The three plain registers of the top. The tile loses no cell.
   * - cells moved, cells resized
     - 0
     - 0
     - Every start cell is locked in placement and held from repair.
   * - nets rerouted
     - at most 451
     - at most 847
     - One net for each added cell, for a net whose wires must make room
       for its pins, and the change's own nets: the tile's 45 tie nets, and
       in the top the 100 tie nets and at most 20 nets of the scan change
       (the scan flops' data, clock, output and scan enable nets, the chain
       nets and the repair buffers' nets, 14 in run S14).

Release 1.3
===========

Release 1.3 puts the MBIST controller on the router's synchronized copy of
``mbist_mode``, so that the controller and the router act on an edge of the
pin in the same cycle. A start written while no run is in progress clears
done whether or not it runs, so a refused start no longer leaves the done of
an earlier run to be read as a pass (DR-22). ID version reads 0x03. The tile
is release 1.2's, and the top is changed in its metal layers on release 1.2's
spare cells. The RTL change is a patch (``eco/rtl3.patch``) that the build
applies to copies after ``eco/rtl.patch``.

Memory test controller
----------------------

The router exports its synchronized copy, ``testing``, as ``mbist_synced``,
and the top feeds it to the controller's mode input. No second synchronizer
is added. The tiles keep the pin itself, which drives the select of every
SRAM collar and the start gate of each tile's BIST engine.

.. list-table::
   :header-rows: 1

   * - Request
     - Release 1.2
     - Release 1.3
   * - Start with no run in progress and the mode at 1
     - The run begins and done is cleared.
     - The run begins and done is cleared.
   * - Start with no run in progress and the mode at 0
     - Ignored. Done keeps its value.
     - No run begins, running stays 0 and done is cleared.
   * - Start during a run
     - Ignored.
     - Ignored.
   * - The mode falls during a run
     - The run stops. Running is cleared and done is not set.
     - The run stops. Running is cleared and done is not set.

The controller's mode is the pin in release 1.2 and ``testing`` in release
1.3. In both releases the fail bits follow the tiles' fail returns in every
cycle, and a refused start leaves them as they were.

Edges of mbist_mode
-------------------

An edge of the pin reaches the tiles' collars at once, and the controller
through the synchronizer. The synchronizer's first stage samples the pin at
the first rising edge of ``clk`` after the pin's edge, or at the next one
when the pin's edge falls in the flop's setup and hold window, which
resolves either way, and ``testing`` follows one edge later. An edge of the
pin in cycle X (each cycle ending with its rising edge of ``clk``) therefore
reaches ``testing`` in cycle X + 2 or X + 3. Let ``testing`` rise in cycle R
and fall in cycle F, as in the interface's memory test section. Edges after
a fall are counted from the edge that ends cycle X, which is the first.

The router's ready register loads 0 while ``testing`` is 1, so ``op_ready`` is
0 from cycle R + 1 to cycle F. The controller samples the same
``testing`` at the same edges. Running rises at the end of the first cycle
with a start and ``testing`` at 1, and a run stops at the end of cycle F, so
running reads 0 from cycle F + 1, the first cycle in which ``op_ready`` can
be 1 again. The register block's start pulse lasts one cycle, called cycle S
in the table.

Because the collars follow the pin and the router and the controller follow
``testing``, the pin has a minimum high time and a minimum low time. A fall
stops a run if a run is in progress at the fall or begins from a start in
cycles X to F − 1.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Minimum time
     - Reason
   * - High
     - 4 cycles of ``clk``
     - A high pulse shorter than two cycles can escape the synchronizer,
       which samples once a cycle. The collars then switch and can drop a line
       on its way to the banks while the router goes on taking lines. Two
       cycles are always seen, and the rule takes the 4 cycles that the host
       already waits after a rise before its start.
   * - Low, after a fall that stops a run
     - 530 cycles of ``clk``
     - A pin raised again sooner can let every tile start the element that
       the controller issued last, with no run to track it. The time is the
       restart wait derived below.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Event
     - Tiles
     - Router and controller
     - Outcome
   * - ``mbist_mode`` rises in cycle X, at any phase of ``clk``
     - The collars take the BIST side in cycle X. No engine starts, since
       only the controller sends ``bist_valid``.
     - ``testing`` rises in cycle R, and ``op_ready`` is 0 from cycle R + 1.
     - A run started in cycle R sends its first ``bist_valid`` to the tile
       pins in cycle R + 3, after the collars have switched.
   * - Start in cycle R − 1 or earlier
     -
     - The controller sees ``testing`` at 0. No run begins, running stays 0
       and done is cleared.
     - MBIST reads running 0 and done 0, and the host writes start again.
   * - Start in cycle R or later
     -
     - The run begins. Running is 1 from cycle S + 1 and done is cleared.
     - The run goes on as in release 1.2.
   * - ``mbist_mode`` falls in cycle X with no run in progress
     - The collars take the functional side in cycle X.
     - ``testing`` falls in cycle F, and the router goes on from cycle
       F + 1. A start from cycle F on does not run and clears done.
     - A line held by the router reaches its tiles after their collars have
       switched.
   * - ``mbist_mode`` falls in cycle X during a run
     - The collars take the functional side in cycle X. Each engine finishes
       its current element on its own, with no operation reaching a macro,
       and pulses ``bist_done`` as usual. An element that a tile would start
       at the first edge after the fall may or may not start there, because
       the engine's start gate reads the pin without a synchronizer.
     - The controller runs until the end of cycle F and can issue one more
       element up to the end of cycle F − 1. Its ``bist_valid`` reaches the
       engines' start gates by the 6th edge after the fall, where the pin,
       held low for its minimum low time, keeps every tile from starting
       it. Running reads 0 from cycle F + 1 and done is not set.
     - Done reads 0 and the fail bits are not defined. The pin stays low
       for its minimum low time, and the next start follows as given below.
   * - Start from cycle X to cycle F − 1 after a fall, with no run in
       progress
     - The pin is low when the run's first ``bist_valid`` arrives, as long
       as it keeps its minimum low time, so no element starts.
     - The run begins, done is cleared, and the run stops at the end of
       cycle F.
     - Done reads 0 and the fail bits are unchanged.
   * - ``mbist_mode`` raised again within its minimum low time after a fall
       that stops a run
     - An element whose ``bist_valid`` reaches the tiles after the pin is
       high again is started by every engine, and its writes reach the
       macros through the collars.
     - The controller is not running and does not track the element.
     - Not allowed. A run started before the element ends counts its
       ``bist_done`` as the end of its own first element, and ends with
       fail bits set on fault-free macros.
   * - High pulse shorter than the minimum high time
     - The collars switch for the pulse.
     - The synchronizer can miss the pulse, and the router then refuses no
       line.
     - Not allowed. A LOAD line on its way to the banks can be dropped at
       the collars without a refusal.

A new run must not start while a tile is still finishing an element of a
run that the fall stopped. It could count the stale ``bist_done`` as the end
of its own first element, and the old element's last compares could set
fail flags after the new run has cleared them. The longest element makes
two operations at each of 256 addresses, 512 operations per macro, and a
tile pulses ``bist_done`` N + 5 cycles after its ``bist_valid`` edge (see
Memory BIST). The last element that the controller can issue leaves it at
the end of cycle F − 1, and with F at X + 3 its ``bist_valid`` reaches the
engines' start gates at the 6th edge after the fall. If a tile started it
there, its ``bist_done`` would reach the sequencer through the controller's
two return registers by the 525th edge after the fall, where a controller
that is not yet running ignores it. The minimum low time keeps the tiles
from starting that element at all, but the bound is taken from it, so that
it holds at any phase of the fall and for any element that the tiles might
still be running.

The host therefore keeps ``mbist_mode`` low for at least 530 cycles of
``clk`` (530 ns at 1.0 GHz) after a fall that stops a run, then raises it,
waits 4 cycles as after any rise and writes the next start. The pin then
rises in cycle X + 530 or later and the start is written in cycle X + 534 or
later, so a new run begins at the 535th edge after the fall at the earliest,
10 edges after the bound. The APB write's own latency, at least one ``pclk``
edge and 4 ``clk`` edges, is not counted in this margin.

After a run stopped by a fall, the fail bits hold the flags of the elements
that ended before it and whatever the unfinished element's compares set once
the macros no longer saw its operations. The first element of the next run
clears them.

Layout plan
-----------

The change is made on release 1.2's routed top (run S14, which the release
run R4 rebuilt byte for byte) in the metal layers alone. Every cell keeps its
place and size, and the new logic is made of the top's spare cells. The
mapping (``flow/eco3/patch.py``, run by ``make eco3-layout``) compares
release 1.2's netlist with a synthesis of release 1.3's RTL, made as the
release's was. Signatures of random patterns over the register states and
ports give the registers whose next state changes, 15 in all (done,
running, issue, element and finished of the controller, and
``read_data[8]``), and the nets near each that could serve. Moving the
controller's mode accounts for all but done and ``read_data[8]``, which
need a gate each. Patterns alone are not enough. In trial E1 the select
term of ``read_data[8]`` was matched on signatures and was bit 9 of whatever
register is read (DR-33). Each candidate is therefore proved by a
SAT miter of its cone and the synthesis's cone over the register states and
ports, and the prover's counterexample to a failing candidate is simulated
to refute the others that it also fails. Before any edit is written, the
next states of all 15 registers are proved equal to the synthesis's, and the
patched netlist must match it on every register and output. The changed top
is then proved equal to the synthesis by the equivalence check
(``make eco3-equiv``).

The mapping of trial E3 takes six spares:

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``spare_3_23``
     - ``BUFx4`` (LVT)
     - The synchronized net (``eco1_net_671``)
     - ``_24517_/B``, ``_24521_/A1`` and ``_24818_/A3`` of the controller
   * - ``spare_4_9``
     - ``NAND2x1`` (LVT)
     - Running's complement (``_06264_``) and start (``_15708_``)
     - ``spare_4_2/B``
   * - ``spare_4_2``
     - ``NAND2x1`` (LVT)
     - Done's old next state (``_16009_``) and ``spare_4_9``
     - ``spare_4_0/A``
   * - ``spare_4_0``
     - ``INVx2`` (LVT)
     - ``spare_4_2``
     - Done's D pin
   * - ``spare_3_22``
     - ``NOR2x1`` (LVT)
     - ``net10588`` and ``net23826``
     - ``spare_3_26/B``
   * - ``spare_3_26``
     - ``OR2x2`` (LVT)
     - ``read_data[8]``'s old next state (``net24167``) and ``spare_3_22``
     - ``read_data[8]``'s D pin

Controller's mode
  The three gate inputs through which the sequencer's next state reads the
  buffered pin net (``net25500``) move to the synchronized net, and the
  buffered pin net goes on driving the tiles and the synchronizer. The
  synchronizer's second stage is a scan flop with only an inverting output,
  so the true copy, ``testing``, is taken at the output of the existing
  ``INVx1`` (RVT, ``eco1_cell_670``) at the router. The router stands in the
  H-strip, about 230 µm from the sequencer in the channel between the south
  and middle rows, and the net reaches the controller through a chain of
  spare buffers.

Done flag
  Done's next state is cut from its D pin and passes two spare NAND2 and a
  spare inverter:

    D_new = D_old · ¬(¬running · start) = D_old · (running + ¬start)

  D_new is 0 whenever a start arrives with no run in progress, and D_old
  otherwise. D_old already holds the reset, the set at the end of a run and
  the clear by a start that runs. The complement of running is the
  inverting output of running's flop, and start is an inverter's output
  near the controller. The OA22 of the controller's island is the only one
  within 60 µm of 877 cells around the MBIST sequencer. Trial E1 took it
  and left those cells without an OA22 within reach (DR-35).

ID version
  Version 0x03 differs from 0x02 in bit 8 alone. A spare OR2 adds a select
  term s to the next state of ``read_data[8]``:

    D_new = D_old + s, with s = ¬(``net10588`` + ``net23826``)

  s must be 1 wherever the new next state is 1 and the old one is 0, in the
  access cycle of a read of ID, and 0 wherever the new next state is 0,
  which includes the register block's reset and every cycle outside an
  access. No single net near the register block proves to be s, so s is the
  NOR2 of two existing nets. In trial E3 the prover refuted two candidates
  before the third proved equal.

The gate that joins a register's old next state is chosen by the delay that
it adds to that state's path: an AND2 or OR2 first, then a NAND2 or NOR2
with a spare inverter behind it, then an OA22 or AO22, whose first pair
loads the old state twice. In trial E2 an AO22 cost ``read_data[8]`` 9 ps
more than the OR2 of trial E3. Every gate is a free spare within 40 µm of its
register, the one nearest the pins that it joins. Its inputs are cut off
their tie nets and wired to their new nets, and its output to its loads, as
the integration notes' metal-only procedure says.

The change keeps release 1.2's reach. The mapping passes over every spare
whose taking would leave a placed cell without a free spare within 30 µm, or
without a free spare of each kind of the base kit within 60 µm, measured
between cell centres as the reach check does. With the six spares of trial
E3 out, the farthest cell stands at these distances:

.. list-table::
   :header-rows: 1

   * - Free spare
     - Farthest cell
     - Limit
   * - Any kind
     - 26.73 µm
     - 30 µm
   * - ``INVx2``
     - 36.29 µm
     - 60 µm
   * - ``BUFx2``
     - 30.46 µm
     - 60 µm
   * - ``NAND2x1``
     - 36.56 µm
     - 60 µm
   * - ``NOR2x1``
     - 31.40 µm
     - 60 µm
   * - ``AO22x1``
     - 54.08 µm
     - 60 µm
   * - ``OA22x2``
     - 52.97 µm
     - 60 µm
   * - ``XOR2x1``
     - 55.94 µm
     - 60 µm
   * - ``SDFHx1``
     - 54.32 µm
     - 60 µm

The chain is the one with the fewest spare buffers in which the source's own
cell drives at most 30 µm of new wire (the island distance), a spare
``BUFx2`` at most a segment of 65 µm, and a spare ``BUFx4`` at most a span of
240 µm, meant for a way on which no spare stands, such as across a row of
tiles. Among chains of equal count the one with the shortest longest wire is
taken.

A spare ``BUFx2`` (LVT, an output resistance R_b of about 2.5 kΩ and about
20 ps of its own delay t_b) that drives a segment of length L of the
platform's signal wire takes, by the floorplan's Elmore estimate (section
Island distance), with L in µm,

  t = R_b · c · L + r · c · L² / 2 + t_b = 0.433 L + 0.00279 L² + 20 ps

Held to the 61 ps that the floorplan allows a detour from an LVT driver at
30 µm, this gives L ≤ 66 µm, and the segment is 65 µm (60 ps).

The way from the router to the controller crosses the middle row of tiles.
In release 1.2's layout no spare stands between the south and north edges of
the middle row except in the east margin, and the nearest spare buffers on
either side of the row are about 171 µm apart, so segments of 65 µm cannot
follow that way. In trial E3 the chain is one spare ``BUFx4``
(``spare_3_23``). It stands 27.5 µm from the inverter and drives 222.4 µm to
the centre of the three pins, measured along x and y. The router is given no
layer for the span and takes the column channel between tiles 4 and 5, where
no spare stands, on M5. In trial E1 it put 182 µm of the net on M5, 34 µm on
M4 and only 3.6 µm on M7 (DR-36), and in trial E3 183 µm of the net's
224 µm are on M5. The span is therefore derived on M5 (r = 19.3 Ω/µm,
c = 0.172 fF/µm), with the ``BUFx4`` (LVT) taken as about 1.25 kΩ, half a
``BUFx2``'s, and about 20 ps of its own delay. At L = 222 µm the wire holds
38.2 fF and 4.29 kΩ:

  t = R_b · c · L + r · c · L² / 2 + t_b = 48 + 82 + 20 ≈ 150 ps

On M4 (20.3 Ω/µm, 0.189 fF/µm) the same length takes about 167 ps, as does a
full span of 240 µm on M5. The first 27.5 µm are driven by the existing
``INVx1`` (RVT, about 5.5 kΩ), which a metal-only change cannot resize. With
the platform's signal wire that wire takes about 27 ps
(5.5 kΩ · 0.173 fF/µm · 27.5 µm, and a small term of the wire's own). The
chain's delay counts against the one cycle from the synchronizer's second
stage to the controller's registers, of which it leaves the rest of the
1.0 ns. A span lies outside the segment rule, so its slew at the pins is
judged by the sign-off electrical check against the 0.32 ns limit, and the
path's slack by the change's timing at sign-off. In release 1.2 a 180 µm net
on M6 behind a tap buffer broke that slew limit (runs S10 and S13).

Only the masks of M1 to M7 and of the vias V1 to V6 between them may change.
M8, M9, V7, V8 and every layer below M1, V0 among them, stay as in release
1.2. The frozen check compares the changed top with release 1.2's routed top
for its ports, placement, base layers, pins and their order, outline and
clock tree, and for the wires and vias from V7 up.

The nets that the change routes again follow from the spares taken. A held
net whose wires lie over a taken spare's pins is released and routed again
too. Trial E3 routed 19 nets, 2 of them released.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Nets
     - Count
     - Which
   * - New
     - 6
     - The output net of each taken spare.
   * - Existing, with pins added or removed
     - 8
     - The synchronized net (``eco1_net_671``), the buffered pin net
       (``net25500``), running's complement (``_06264_``), start
       (``_15708_``), done's old next state (``_16009_``), the two nets of
       the select term (``net10588``, ``net23826``) and ``read_data[8]``'s
       old next state (``net24167``).
   * - Ties
     - 3
     - The tie nets that lose the taken spares' inputs.
   * - Released
     - at most 16
     - One held net over each signal pin of the six spares (2 of the
       ``BUFx4``, 3 of each NAND2, NOR2 and OR2, 2 of the ``INVx2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - 0
     - The change takes spares that are already placed.
   * - cells removed
     - 0
     - Every cell of the start keeps a load. The buffered pin net still
       drives the tiles and the synchronizer, and each old next-state net
       drives its new gate.
   * - cells moved, cells resized
     - 0
     - Every cell is locked in placement and held from repair.
   * - nets rerouted
     - at most 33
     - The 17 nets of the plan and at most 16 released held nets, as in
       the table above.

1.1 GHz grade
=============

The grade lays out the function (``rtl/`` with ``eco/rtl.patch``,
``eco/rtl3.patch`` and ``eco/rtl4.patch``, ID version 0x04) at both levels
with ``clk`` at 909 ps in the func and mbist modes. The same layouts are
signed off at 1,000 ps with this specification's 1.0 GHz targets, so one
layout serves both clocks. The
cluster keeps release 1.3's L outline, its ports to the database unit, and
the M8 and M9 mesh with its bump sites, so the grade drops into the die's
floorplan unchanged. The tile keeps its outline (159.408 x 159.84 µm) and
its pins, both placed from tables of release 1.3's layouts (see Layout).
Scan shift stays at 5 ns, ``pclk`` at 10 ns, and every other target of this
specification holds at the grade, with the macros' power limits scaled with
the clock to 4.4 and 7.7 mW.

The grade's layouts are built by the project's stages with the grade's
settings (``flow/tile_1100mhz/setup.tcl`` and
``flow/cluster_1100mhz/setup.tcl``) and constraints
(``constraints/tile_1100mhz``, ``constraints/cluster_1100mhz``), from the
patched RTL synthesized at 909 ps.

Cycle budget
------------

The 909 ps cycle is spent at each boundary as follows. Every budget counts
from the clock arrival at a reference register of its own level that stands
at the mean arrival, as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Outside
     - Inside
     - Derivation
   * - Router ports (``op_*``, ``res_*``)
     - 400 ps in and out
     - 509 ps
     - Fixed by the die. The inside holds the port registers at the pins
       and the fanout of ``res_ready`` and ``op_valid`` to the collector's
       and router's enables, the top's worst paths in G1.
   * - Tile ports
     - Top keeps 619 ps
     - Tile keeps 290 ps
     - The tile has a register at every pin, and in G1 its port paths used
       at most 263 ps (``bist_fail``). The top's paths across a tile edge
       are longer: from ``u_broadcast.column_data`` to a tile's
       ``op_data`` they took 589 ps at SS in G1, through seven cells, and
       from a tile's ``res_data`` to a column head's ``land_data`` 588 ps
       with setup. Release 1.3's split (350 and 650 ps at 1.0 GHz) would
       leave the top 559 ps, so the grade splits the cycle anew at 290 and
       619 ps, which leaves each side about 30 ps over what G1 needed. The
       grade's tile constraints give each port's maximum delay again on
       the same ports.
   * - APB ports
     - 4 ns of ``pclk``
     - 6 ns
     - Unchanged, since ``pclk`` is unchanged.
   * - Test ports (shift)
     - 2.75 ns
     - 2.25 ns
     - Unchanged, since shift runs at 5 ns.
   * - Reset ports and clock crossings
     - Bound of one core cycle, 909 ps
     - Synchronizer clear pins
     - The release's 1,000 ps bounds are given again at 909 ps on the same
       points in each mode file of the grade. The reset ports' budget sets
       a limit on the top's clock arrival (see Clock plan).
   * - Macro inputs
     - 50 ps of setup slack at SS with the collars
     - Register, collar, pin
     - Unchanged. The read latency is fixed by the array's operand
       schedule, so no stage is added on a macro path.

Threshold voltages
------------------

Synthesis maps to RVT and LVT cells, as in release 1.3. The layout's repair
may use SLVT too: ``repair_timing`` swaps a combinational cell on a failing
path, port and hold buffers included, to its SLVT twin where that is cheaper
than sizing or buffering. Flops, clock gates, the clock tree's buffers,
spares and decaps are kept out of SLVT, and ``make grade-vt-share`` fails on
any of them in SLVT and on a share over the specification's 32% of cells.
Rows next to SLVT cells take SLVT fillers, which hold no transistors. The
share stays under the ceiling because few paths miss 909 ps: G6's tile has
2.3% SLVT cells and its top 21.3%, most of the top's in the repair's
inverter pairs and slew buffers.

At TT a ``BUFx2`` leaks 136 pW in RVT, 1,342 pW in LVT and 13,615 pW in SLVT,
so an SLVT cell leaks about 10 times its LVT twin and 100 times its RVT one.
Sign-off's power check reads the tile's leakage at TT as 1.297 mW in release
1.3 and 1.302 mW in G6, most of it the SRAMs', and the top's own as
0.015 mW and 0.104 mW.

A tree of SLVT buffers was tried at both levels (G2) and in the tile alone
(G3). The tile's tree came 27 ps earlier, but the top's tree, which is
built against the tile's timing view, reached its registers 13 to 39 ps
later and the reset bound failed by up to 43 ps at the clock stage. The
trees therefore stay LVT.

Clock plan
----------

The tile's tree is built from its ``clk`` pin with a ``BUFx12`` root and
``BUFx4`` to ``BUFx12`` LVT buffers at a skew limit of 30 ps. In G6 it reaches
the tile's registers at a mean of 231.6 ps at SS and 137.3 ps at FF, with
19.1 ps of skew, and the macro clock pins are balanced with the flops.

The top's tree starts at ``clk`` on the notch's inner corner. A tile's clock
pin is a sink whose insertion delay is the tile's own, read from its timing
view at SS, so the top's tree reaches each tile's pin earlier than the top's
own registers by that delay. The tree is built of ``BUFx8`` to ``BUFx24``
LVT cells at steps of 120 µm, priced on M7. Its longest branch runs to T0's
pin at the south-west corner, about 650 µm from the root, of which about
300 µm run west along the south margin on M4 and M6.

The reset ports limit the top's clock arrival. Their 100 ps input budget
counts from the late clock arrival at the reference register, about 1.067
times its mean arrival with the 5% derates, and their bound to the
synchronizers' clear pins is one cycle without clock latency. With about
30 ps from the port to a clear pin and 30 ps kept in hand,

   1.067 x mean arrival + 100 + 30 + 30 ≤ 909 ps,

so the top's registers must see the clock at a mean of at most about 700 ps
at SS on extracted wires. The flow's clock stage reads the tree 50 to 85 ps
later than extraction does, so the bound can fail there and close once the
routes are extracted (G1 read −6.6 ps at the clock stage and +71.7 ps at
sign-off). In G6 sign-off reads the top's mean arrival as 654.6 ps at SS,
and the reset ports meet their bound by 103.0 ps.

Registers on both sides of a tile edge should see the clock within 30 ps.
The tree is balanced with the tile's SS insertion, and the tile's tree scales
from SS to FF by 0.58 while the top's scales by 0.66, so each tile's
registers move 8 to 21 ps earlier against the top's at FF. ``make
grade-edge-skew`` reads the difference for each tile at SS and FF. In G6
tiles 4 and 5 see the clock 30.7 and 34.7 ps after the top's registers at SS,
over this limit, while every path across their edges keeps over 200 ps of
setup and 30 ps of hold.

Hold
----

Hold is repaired at FF and SS in every mode from the clock stage on, with a
margin of 10 ps at the tile and 5 ps in the top's last round. SLVT cells are
the fastest at FF, so the grade takes them only by setup repair, ahead of
each hold repair, and a swap that breaks hold is padded in the same stage.
G6's tile holds 1,638 hold buffers (1,490 in release 1.3) and its top
4,430 (1,721). Where the top's extra hold buffers stand was not analysed
by stage.

Layout
------

The tile's floorplan takes release 1.0's core size, which release 1.3 keeps,
in place of the size from the synthesized area, and both levels place their
signal pins from tables (``flow/tile_1100mhz/pins.txt``,
``flow/cluster_1100mhz/pins.txt``) written by ``flow/grade/pin_table.py``
from release 1.3's routed layouts (``make grade-pin-tables``). Spare cells are
placed on each routed level by release 1.2's stages and plan, so that every
cell has a spare within 30 µm and every kind of the kit within 60 µm.
Release 1.1's three registers of the top are scan flops from the floorplan on
and are stitched with the rest, so the 52 chains keep their count and
limits.
