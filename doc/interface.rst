===================
Ports and registers
===================

This is what is seen at the ports and registers of the cluster and of the tile.
Formats, commands and the operand layouts are defined in the specification.

Cluster ports
=============

Every input and output of the operand and result streams is registered at the
pins, except for the reset gating of ``op_ready`` and ``res_valid`` and the
hold enable driven by ``res_ready``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - notch, inner corner
     - Core clock, 1.0 GHz (5 ns in shift mode)
   * - ``rst_n``
     - in
     - 1
     - async
     - notch, inner corner
     - Core reset, active low, asserted asynchronously
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - notch, south inner edge
     - A line is offered
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - notch, south inner edge
     - The cluster takes the line at this edge. 0 during memory test
   * - ``op_head``
     - in
     - 1
     - ``clk``
     - notch, south inner edge
     - The line is a command header
   * - ``op_data``
     - in
     - 256
     - ``clk``
     - notch, south inner edge
     - Header or payload line
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - notch, west inner edge
     - A result beat is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - notch, west inner edge
     - The receiver takes the beat at this edge
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - notch, west inner edge
     - Two consecutive C words of one tile, the first in [127:0]
   * - ``res_tile``
     - out
     - 3
     - ``clk``
     - notch, west inner edge
     - Tile number of the beat
   * - ``res_tag``
     - out
     - 8
     - ``clk``
     - notch, west inner edge
     - Tag of the DRAIN
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - notch, west inner edge
     - Last beat of that tile's DRAIN
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - Ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - The access failed and had no effect
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Scan mode, test clock mux and clock gate test enable
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - Scan shift enable
   * - ``mbist_mode``
     - in
     - 1
     - async
     - south
     - Memory test mode. Collars select the BIST side and the operand port
       refuses lines
   * - ``scan_in``
     - in
     - 52
     - ``clk``
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 52
     - ``clk``
     - south
     - Scan chain outputs

Operand stream
--------------

A line is taken at a rising edge of ``clk`` where ``op_valid`` and
``op_ready`` are both 1. ``op_ready`` comes from a register and does not
depend on ``op_valid``, and the cluster places no rule on the line while
``op_ready`` is 0. ``op_ready`` is 0 in the two cycles after a header is
taken, and stays 0 while the header waits for credits, while CONTROL.enable
is 0, while the router fills a short LOAD with zero lines, and from the
instant ``rst_n`` falls until the 7th or 8th ``clk`` edge after it rises,
however short the pulse. A header taken in cycle H is decided in cycle H + 2 at the
earliest, and not before the cycle after the last zero line of a fill, and
``op_ready`` can be 1 from the cycle after the decision.

Memory test
-----------

The operand port refuses lines during memory test, so that the die's router
stop may go on offering them. ``mbist_mode`` has no timing against ``clk``.
It passes a two-stage synchronizer at the notch, whose output is called
testing here. If ``mbist_mode`` changes in cycle X and meets setup at the edge
that ends it, testing changes in cycle X + 2, else in cycle X + 3. Let testing
rise in cycle R and fall in cycle F, each cycle ending with its rising edge of
``clk``.

* ``op_ready`` is 0 from cycle R + 1 to cycle F, both included. It is a
  register, so in cycle R it still has its usual value, and a line offered in
  cycle R with ``op_ready`` at 1 is taken.
* From cycle R + 1 to cycle F the router holds the line in its port register.
  A payload line is not forwarded, no zero line fills a short LOAD, and no
  ERROR bit, command credit or step count changes by a line. From cycle R to
  cycle F no header is decided. Credits that tiles return are still counted.
* From cycle F + 1 the router goes on where it stopped. A held payload line
  goes to its tiles in cycle F + 1, and ``op_ready`` follows its usual rules
  in that cycle, so it can be 1. A held header is decided from cycle F + 1 on,
  as one that waited for credits, so ``op_ready`` is 0 in cycle F + 1 and stays
  0 until the header is decided. A line offered in cycle F is not taken.

The last STEP or DRAIN that the host sends before a test must be a DRAIN of
every tile that has run a STEP since its last DRAIN, and the host raises
``mbist_mode`` only after it has received the beat with ``res_last`` of each
of them. It sends no STEP or DRAIN until it has lowered ``mbist_mode`` again.
LOAD headers and payload, NOPs and any other lines may be offered at any time.
A LOAD of A or B may be interrupted, and continues with its next payload line
after the test, but the set's contents are then not defined. An exponent LOAD
writes registers and completes normally across a test. A test leaves the
operand and result banks as the march left them, which is every word 0 after a
complete March C- without faults. Exponents and the stored ``e_out`` keep their
values.

From release 1.3 (ID version 0x03) on, the MBIST controller reads testing too, so
it acts on an edge of ``mbist_mode`` in the same cycle as the router. A start
in cycle R or later runs. A start while testing is 0, one in cycle R − 1
among them, does not run and clears done, so MBIST then reads running 0 and
done 0. The host therefore reads MBIST after its start write, and writes
start again while both read 0. If ``mbist_mode`` falls during a run, running
reads 0 from cycle F + 1 and done is not set, while the tiles' BIST engines
finish their current element on their own.

The collars follow the pin itself, so ``mbist_mode`` has a minimum high time
and a minimum low time, which the specification derives in its section
Release 1.3. A fall stops a run if a run is in progress at the fall or
begins from a start in cycles X to F − 1, X being the cycle of the fall.

.. list-table::
   :header-rows: 1

   * - Level
     - Minimum time
   * - High
     - 4 cycles of ``clk``, so that testing always follows the pulse
   * - Low, after a fall that stops a run
     - 530 cycles of ``clk`` (530 ns at 1.0 GHz), until the tiles' engines
       have finished

The next start after such a fall is written once the pin has risen again
and 4 more cycles have passed, as after any rise.

In releases 1.1 and 1.2 (ID version 0x02) the controller reads ``mbist_mode``
without a synchronizer, and a start that it ignores leaves done and the fail
bits of the previous run. There the host writes start again until running
reads 1.

Release 1.0 (ID version 0x01) does not refuse lines, and there the host must
send none while ``mbist_mode`` is 1.

Result stream
-------------

A beat is taken at a rising edge where ``res_valid`` and ``res_ready`` are
both 1. Once ``res_valid`` is 1, it and the beat stay unchanged until the beat
is taken, except that ``res_valid`` falls at once when ``rst_n`` is asserted
and the beat is then lost. No beat of a DRAIN that the reset cut is offered
after the reset. ``res_ready`` may change in any cycle, including
single-cycle drops.

A DRAIN of one tile gives 256 beats. Beat n of the DRAIN holds the four C
elements of row i = 2·(n div 16) + (n mod 2) and columns 4cq to 4cq+3 with
cq = (n div 2) mod 8, element j in bits [64·(j mod 4)+63 : 64·(j mod 4)].
``res_last`` is 1 on beat 255 only.

APB
---

The slave follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr``. Every access has wait states while it crosses to ``clk`` and
back. An access that starts after the slave has been idle for two ``pclk``
cycles or more takes 5 cycles with ``apb_psel`` high (the setup cycle and four
access cycles). One that starts sooner also waits for the previous
acknowledge to fall, so it takes 6 cycles after one idle cycle, and accesses
that follow back to back start every 7 cycles. An access after ``presetn``
rises takes 7 cycles when it starts in the first ``pclk`` cycle after the
release, 6 when it starts in the second and 5 from the third on. While the
core is in reset an access ends with ``apb_pslverr`` after 3 cycles.

The register block decodes ``apb_paddr`` in full. An address with
``apb_paddr[1:0]`` not 0 counts as unmapped. A read or write of an unmapped
address ends with ``apb_pslverr`` = 1, read data 0 and no effect. Writes to
read-only registers and fields are ignored and end without error. Reserved
bits read as 0.

Test ports
----------

``test_mode``, ``scan_en`` and ``mbist_mode`` select the mode (see the
specification). ``test_mode`` and ``scan_en`` change only while the cluster
is idle. ``mbist_mode`` passes a synchronizer at the notch and follows the
rules of the memory test section above. Scan chain n of the
cluster runs from ``scan_in[n]`` to ``scan_out[n]``. Chain n = 6t + c, for n
below 48, is chain c of tile t, and chains 48 to 51 belong to the top.

Tile ports
==========

All tile ports stand on the south edge. Inputs and outputs are registered
next to the pins, and no ready signal crosses the tile boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered once at the pin
   * - ``op_valid``
     - in
     - 1
     - A line for this tile
   * - ``op_head``
     - in
     - 1
     - The line is a header, already checked by the router
   * - ``op_data``
     - in
     - 256
     - Line
   * - ``op_credit_cmd``
     - out
     - 1
     - Pulse when one command queue entry is freed
   * - ``op_credit_set``
     - out
     - 2
     - Pulse on bit s when a STEP no longer needs set s
   * - ``op_busy``
     - out
     - 1
     - A command is queued or running, a LOAD is in progress or a DRAIN is
       in progress
   * - ``op_eout_error``
     - out
     - 1
     - Pulse when an accumulating STEP carries another ``e_out``
   * - ``res_valid``
     - out
     - 1
     - A result word
   * - ``res_data``
     - out
     - 128
     - Result word (one result bank word)
   * - ``res_tag``
     - out
     - 8
     - Tag of the DRAIN
   * - ``res_last``
     - out
     - 1
     - Last word of the DRAIN
   * - ``res_credit``
     - in
     - 1
     - Pulse when the collector frees one word of its two-word buffer
   * - ``bist_valid``
     - in
     - 1
     - Pulse that runs one march element
   * - ``bist_elem``
     - in
     - 7
     - Element code
   * - ``bist_done``
     - out
     - 1
     - Pulse when the element has finished on all ten macros
   * - ``bist_fail``
     - out
     - 10
     - Sticky fail flag per macro (0 to 7 operand banks, 8 and 9 result
       banks)
   * - ``mbist_mode``
     - in
     - 1
     - Collars select the BIST side
   * - ``test_mode``
     - in
     - 1
     - Clock gate test enable
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 6
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - Scan chain outputs (tied low in RTL, stitched by the flow)

The tile takes a line in every cycle in which ``op_valid`` is 1. A header
whose opcode is not LOAD, STEP or DRAIN has no effect at the tile (the router
never sends one). The tile sends a result word only when it holds a credit,
starts with two credits after reset and gets one back for every
``res_credit`` pulse. The tiles and the top's units leave reset in the same
cycle, so credit counts on both sides start together.

Registers
=========

Registers are 32 bits wide at byte addresses. All are reset by ``rst_n``
only, so ``presetn`` leaves CONTROL and ERROR unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000
     - ID
     - RO
     - 0x7C7A0384 at ``COLS`` = 4
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
   * - 0x008
     - STATUS
     - RO
     - 0x00000100
   * - 0x00C
     - ERROR
     - W1C
     - 0x00000000
   * - 0x010
     - MBIST
     - RW
     - 0x00000000
   * - 0x014
     - MBIST_FAIL0
     - RO
     - 0x00000000
   * - 0x018
     - MBIST_FAIL1
     - RO
     - 0x00000000
   * - 0x01C
     - MBIST_FAIL2
     - RO
     - 0x00000000
   * - 0x020 + 4t
     - TILE_STATE t (t = 0 to 7)
     - RO
     - 0x00000004

.. list-table:: ID
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [31:16]
     - code
     - RO
     - 0x7C7A
     - Design code
   * - [15:8]
     - version
     - RO
     - 0x04
     - Design version. 0x04 (release 1.5) holds ``op_ready``, ``res_valid``
       and ``apb_pready`` closed until the logic behind them has taken a reset
       of any width, and ends an access hit by ``rst_n`` in its last cycle
       with an error. 0x03 (releases 1.3 and 1.4) runs the MBIST controller on
       the synchronized ``mbist_mode`` and clears done by every start with no
       run in progress. 0x02 (releases 1.1 and 1.2) refuses operand lines
       during memory test, as 0x03 does, and 0x01 (release 1.0) does not
   * - [7:4]
     - tiles
     - RO
     - 8
     - Number of tiles
   * - [3:0]
     - columns
     - RO
     - ``COLS``
     - Array columns per tile

.. list-table:: CONTROL
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - enable
     - RW
     - 1
     - 0 holds ``op_ready`` at 0

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [7:0]
     - busy
     - RO
     - 0
     - Bit t is ``op_busy`` of tile t
   * - [8]
     - router_idle
     - RO
     - 1
     - No header waits in the port register and no payload is expected.
       Lines dropped after a malformed header do not count.

.. list-table:: ERROR
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - bad_header
     - W1C
     - 0
     - A malformed header was dropped
   * - [1]
     - short_load
     - W1C
     - 0
     - A header ended a LOAD before its last payload line
   * - [2]
     - stray_line
     - W1C
     - 0
     - A payload line arrived where none was expected
   * - [15:8]
     - eout_mismatch
     - W1C
     - 0
     - Bit 8+t: tile t ran an accumulating STEP with another ``e_out``

.. list-table:: MBIST
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - start / running
     - W / RO
     - 0
     - Writing 1 starts a run if none is in progress and the controller
       sees ``mbist_mode`` at 1 (testing, see Memory test). Reads 1 while a
       run is in progress.
   * - [1]
     - done
     - RO
     - 0
     - Set at the end of a complete run. Cleared by every start written
       while no run is in progress, whether it runs or not. In releases 1.0
       to 1.2 only a start that runs clears it
   * - [2]
     - any_fail
     - RO
     - 0
     - OR of the 80 fail bits

.. list-table:: MBIST_FAIL0 to MBIST_FAIL2
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - MBIST_FAIL0
     - [31:0]
     - RO
     - 0
     - Bit k is the fail bit of macro k
   * - MBIST_FAIL1
     - [31:0]
     - RO
     - 0
     - Bit k is the fail bit of macro 32 + k
   * - MBIST_FAIL2
     - [15:0]
     - RO
     - 0
     - Bit k is the fail bit of macro 64 + k

Macro m = 10t + b is bank b of tile t (b = 0 to 7 operand banks, 8 and 9
result banks 0 and 1). A fail bit is sticky for one run. The first element of
the next run clears it.

.. list-table:: TILE_STATE t
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [2:0]
     - command_credits
     - RO
     - 4
     - Free command queue entries of tile t, as the router counts them
   * - [5:3]
     - steps_set0
     - RO
     - 0
     - STEPs that may still read set 0 of tile t
   * - [8:6]
     - steps_set1
     - RO
     - 0
     - STEPs that may still read set 1 of tile t
   * - [9]
     - busy
     - RO
     - 0
     - ``op_busy`` of tile t

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests
     - Outcome
   * - Load unit and array on one operand set
     - They never meet. A LOAD header for set s waits at the router until
       the step count of set s is zero in every masked tile, and a STEP on
       set s waits in the tile until the load unit has no write to set s in
       flight. A STEP uses exactly the operands and exponents loaded before
       it in the stream. The load unit may fill one set while the array
       reads the other.
   * - Exponent LOAD and the alignment of a running STEP
     - The set's step count returns only after the STEP's last block is
       aligned, so the LOAD waits and the STEP aligns with the exponents it
       started with.
   * - Writeback of a STEP and a DRAIN on one C block
     - The DRAIN reads every word before the next STEP's writeback writes
       it, and returns C as left by the STEPs before it. A DRAIN behind a
       STEP starts only when that STEP's writeback is complete. Which of the
       two uses a result bank in a given cycle is not visible at the ports
       and is free.
   * - Result port held off during a DRAIN
     - The DRAIN waits for credits. The next STEP runs until its writeback
       would pass the DRAIN, and the array pipeline then stalls. No word is
       lost or repeated.
   * - STEP and LOAD on the step counts
     - A STEP header adds one to the count of its set in each masked tile
       when it is taken. A LOAD to set s waits until that count is zero, so
       after two STEPs on set s a LOAD to set s waits until both have
       finished with the set. A STEP behind that LOAD in the stream waits
       behind it. A take and a return of one count in the same cycle leave
       it unchanged.
   * - STEP or DRAIN and a full command queue
     - The header waits in the port register until every masked tile has a
       free entry. LOADs take no command credit.
   * - Header waiting for one tile
     - The whole stream waits, for every tile, until the header is taken.
   * - Header arriving in the middle of a LOAD
     - The LOAD ends. ERROR.short_load is set, the tiles of the LOAD receive
       all-zero payload for the missing lines, and then the header is
       handled. A malformed header also sets ERROR.bad_header.
   * - Payload after a malformed header
     - Dropped up to the next header, with no further error bit.
   * - CONTROL.enable cleared during a LOAD
     - ``op_ready`` stays 0 and the LOAD continues when enable is set again.
       No line is lost.
   * - Two tiles' results at the collector
     - The order of beats between tiles is free (round robin). Each beat
       holds two consecutive words of one tile, and the words of each tile
       stay in order.
   * - Accumulating STEP with another ``e_out``
     - The stored ``e_out`` is used and ERROR bit 8+t is set.
   * - Hardware setting and an APB write clearing one ERROR bit in the same
       cycle
     - The bit stays set.
   * - APB read of a register while the hardware changes it
     - The read returns the value of one cycle, before or after the change.
       The order is free.
   * - MBIST start while a run is in progress
     - Ignored. The run continues and done is set once, at its end.
   * - MBIST start in the cycle in which a run ends
     - The order is free. The start is ignored or begins a new run. Done and the fail
       bits always describe one complete run.
   * - MBIST start while the controller sees ``mbist_mode`` at 0
     - No run begins. Running stays 0, done is cleared and the fail bits
       keep their values. Releases 1.0 to 1.2 ignore the start and keep
       done.
   * - MBIST start and the rise of testing
     - A start in cycle R − 1 or earlier does not run and clears done. A
       start in cycle R or later runs.
   * - ``mbist_mode`` rises
     - The collars take the BIST side at once. The router and the
       controller see the rise in cycle R, so the first element of a run
       reaches the tiles after their collars have switched.
   * - ``mbist_mode`` falls during a run
     - The collars take the functional side at once, and each tile's BIST
       engine finishes its current element without reaching the macros. The
       controller stops the run at the end of cycle F, so running reads 0
       from cycle F + 1, and done is not set. An element that the controller
       issues up to cycle F − 1 reaches the tiles while the pin is low, and
       no tile starts it. The fail bits are not defined until the first
       element of the next run clears them. The pin stays low for its
       minimum low time, and the next start follows as the memory test
       section says. In releases 1.0 to 1.2 the controller stops in the
       cycle in which it sees the pin at 0.
   * - MBIST start with no run in progress after ``mbist_mode`` falls, up to
       cycle F − 1
     - A run begins, clears done and stops at the end of cycle F. No tile
       runs an element, since the pin keeps its minimum low time and the
       tiles see it at 0.
   * - ``mbist_mode`` raised again within its minimum low time after a fall
       that stops a run
     - Not allowed. Every tile can start an element that the controller no
       longer tracks, and a run started before it ends counts its done as
       the end of its own first element and ends with fail bits set.
   * - ``mbist_mode`` high for less than its minimum high time
     - Not allowed. Testing can miss the pulse, so the router refuses no
       line while the collars switch, and a LOAD line on its way to the
       banks can be dropped.
   * - APB access while ``rst_n`` is asserted
     - Ends with ``apb_pslverr`` = 1, read data 0 and no effect.
   * - APB access in progress when ``rst_n`` is asserted
     - Ends with ``apb_pslverr`` = 1 and read data 0, also when ``rst_n`` falls
       in the access's last cycle. A write that the register block had
       already taken is undone by the reset itself.
   * - APB access in the first cycles after ``rst_n`` rises
     - Ends with ``apb_pslverr`` = 1 and no effect until the APB side's copy
       of the core reset has been released, and completes normally after
       that.
   * - APB access in progress when ``presetn`` is asserted
     - ``apb_pready`` falls at once and the access is abandoned. A write takes
       effect at most once, and whether it does is free.
   * - APB access in the first cycle after ``presetn`` rises
     - Completes normally.
   * - Operand lines during memory test
     - Refused from cycle R + 1 to cycle F (see Memory test). No ERROR bit,
       credit, step count or bank changes by them.
   * - A line offered in cycle R
     - Taken if ``op_ready`` is 1, held in the port register, and handled in
       cycle F + 1 as the memory test section says.
   * - A LOAD in progress when testing rises
     - Stops between two lines and continues with the next payload line after
       the test. For a LOAD of A or B the lines written before the test are
       overwritten by the march, and a line still on its way to the banks when
       ``mbist_mode`` rises can be dropped at the collars, so the set's contents
       are not defined. An exponent LOAD completes normally.
   * - A header in the port register in cycle R
     - Held, not decided, and decided from cycle F + 1 on.
   * - A STEP or DRAIN running, or decided, when ``mbist_mode`` rises
     - Not allowed. The tile reads and writes banks that the collars hold on
       the BIST side, so C and the result beats are not defined. Credits and
       step counts return as usual.
   * - ``rst_n`` asserted during memory test
     - Resets the router, which drops what it holds, and stops a run as
       described above. ``op_ready`` is 0 while ``rst_n`` is 0, and returns at
       the later of cycle F + 1 and its return after the reset.
   * - ``presetn`` asserted during memory test
     - Affects the APB side only. The run and the refusal go on.
   * - ``test_mode`` or ``scan_en`` changed while busy, or ``mbist_mode``
       with ``test_mode`` or ``scan_en``
     - Not allowed. The outcome is not defined.
