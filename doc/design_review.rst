=============
Design review
=============

Each row is a fault shown by a worked case against the design plan before
design work, with the fix that the specification now carries. DR-1 to DR-13
come from the review of the first plan and DR-14 to DR-17 from a second
review of the revised plan. DR-18 was found by the cluster testbench during
the first full pass. DR-19 to DR-27 come from a review of the memory test
refusal of release 1.1, made on its interface text alone while the RTL change
was a first draft, which then took the fixes. DR-28 to DR-32 come from a
review of release 1.2's spare-cell plan and scan change against the
requirements and release 1.1's change, made on the plan's text before the
recorded layouts. DR-33 to DR-37 come from a review of release 1.3's plan
against its RTL and its trial layout E1. DR-38 to DR-42 come from a review of
the 1.1 GHz grade's plan against the requirements, the specification and
release 1.3's records, worked on the grade's first layout G1. DR-43 and DR-44
are faults of the reset handling at the top's pins, shown by worked cases on
release 1.3's RTL and fixed in release 1.5. Runs named here are runs of the
cluster testbench unless they are marked as tile runs. Every named testbench
run of releases 1.0 to 1.2 passes at the latest functional sign-off of its
level. The checks of release 1.3 named in DR-22 and DR-33 to DR-37 pass in
the release run R5. A check marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 10 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - DR-1
     - ``op_ready`` is a register, so it is still 1 in the cycle after a LOAD
       header for a busy set is taken. The first payload line is then taken
       and written into the set the array reads, or dropped. The same holds
       for a STEP or DRAIN to a full command queue.
     - serious
     - ``op_ready`` is 0 in the two cycles after a header is taken, and the
       header waits in the port register until its credits are checked.
     - fixed
     - hazards, with its port check that no LOAD payload is taken before the
       set can be free
   * - DR-2
     - A registered ready at the tile, in the collector skid or at the
       result port sees ready one cycle late, so under backpressure a result
       word is lost or sent twice.
     - serious
     - The link from tile to collector runs on credits and no ready crosses
       the tile boundary. ``res_ready`` drives the output register's hold
       enable from the pin, with a skid register behind it.
     - fixed
     - backpressure and its seeded repeat
   * - DR-3
     - With one C buffer, DRAIN then STEP either stalls a step by up to
       2,048 cycles, past the 9,000-cycle limit, or lets the next STEP
       overwrite words not yet sent.
     - serious
     - DRAIN reads C in pass order and the next STEP starts at once. Its
       writeback of a word waits until the DRAIN has read it, and the array
       stalls only when the result port holds the drain off.
     - fixed
     - workload (8,217 cycles a step with drains in the stream), backpressure
   * - DR-4
     - A toggle handshake in the APB crossing repeats or loses an access
       when ``rst_n`` or ``presetn`` is asserted alone.
     - serious
     - Four-phase request and acknowledge with both halves reset by both
       resets. The core acts only on a request it saw rise from 0, and the
       APB side ends accesses with ``apb_pslverr`` while the core is in
       reset.
     - fixed
     - reset_core, reset_apb, mbist_fault (``presetn`` cutting the start
       write)
   * - DR-5
     - ``op_ready`` and ``res_valid`` come from synchronously reset
       registers, so at the first edge after ``rst_n`` falls a line is still
       taken and a beat still offered.
     - serious
     - ``op_ready`` and ``res_valid`` are gated at the pins by ``rst_n``, and
       ``apb_pready`` by ``presetn``.
     - fixed
     - reset_core (``rst_n`` between clock edges while streaming), four-state
       reset check (``make reset-check``, RTL of both levels and the routed
       tile)
   * - DR-6
     - The top's ``clk`` flops (about 6,000 with tile-front registers and
       two-entry skids) exceed three ``clk`` chains of 1,600, since one of
       the four chains was kept for ``pclk``.
     - serious
     - The tile-front register stage is removed (load latency 5 of 6),
       result buffers are credit-fed with two words, and the test clock mux
       puts the APB slave on ``clk`` in shift, so all four top chains shift
       on ``clk`` within 1,600 flops each.
     - fixed
     - scan chain target check in the tile's floorplan check (tile only),
       the top's stitched chains of 1,567 to 1,569 flops (layout runs C19 and
       C22), scan shift simulation of the 52 chains of the routed top and
       tiles (``make cluster-scan``, runs C19 and C22)
   * - DR-7
     - A tile outline set at 54% from the first synthesis ends at 56 to 59%
       once routed, because scan, clock tree, repair and hold buffers add 8
       to 24% to the cell area.
     - serious
     - The core is sized as (macro area + 1.2 × synthesized cell area) /
       0.54 and derived again from the first routed tile before the outline
       is frozen.
     - fixed
     - utilization and core size targets in the tile's floorplan check (placed
       tile), 54.4% routed in run T3
   * - DR-8
     - An accumulating STEP with another ``e_out`` adds values of another
       scale to C.
     - minor
     - The overwriting STEP fixes ``e_out``. A mismatch sets an error bit
       and the stored value is used.
     - fixed
     - errors
   * - DR-9
     - A DRAIN to several tiles cannot be reassembled: beats carry no tile
       number, and one word a beat uses half the port.
     - minor
     - Beats carry the tile number and tag and pack two consecutive words of
       one tile. Each tile's words stay in order.
     - fixed
     - workload, backpressure
   * - DR-10
     - At 3 and 5 columns a column group spans two B quads, the last group
       reads past quad 7 and writes past column 31, and 5 columns leave 32
       cycles of fill budget.
     - minor
     - Two word columns are read per four k where needed, reads past quad 7
       return zeros, columns 32 and above are dropped, and the fill is
       budgeted.
     - fixed
     - every run at ``COLS`` = 4, the testbench built at 3 and 5 columns
       outside sign-off
   * - DR-11
     - A unit whose clock gate is closed during reset never sees its
       synchronous reset, and its flags stay unknown.
     - minor
     - Every clock gate's enable includes its unit's reset.
     - fixed
     - tile run reset (two-state simulation), four-state reset check
       (``make reset-check``)
   * - DR-12
     - If a set's credit returns at its last read, a new exponent LOAD can
       reach the exponent registers before the last block is aligned.
     - minor
     - The set credit returns after the writeback aligns the set's last
       block.
     - fixed
     - hazards (exponent LOAD at the earliest credit)
   * - DR-13
     - Without a framing signal a malformed header's payload cannot be
       skipped, and a data line can be decoded as a command.
     - minor
     - ``op_head`` marks headers, and after a malformed header the lines up
       to the next header are dropped.
     - fixed
     - errors (malformed headers with payload)
   * - DR-14
     - The router ports' outputs against the clock insertion delay. The
       case computes 549 µm of clock wire from the notch to T0 and about
       515 to 600 ps of insertion, and finds the 400 ps output budgets
       missed when they are counted from the clock source.
     - serious
     - Port budgets are counted from the mean clock arrival at the port
       registers, the sign-off convention, so the insertion delay moves the
       reference and does not take from the budget. The port registers must
       stand within 30 ps of that mean.
     - the case does not hold under the budget reference
     - timing and clocks checks of the cluster's sign-off on the routed top
       of layout run C5 (run ``cluster-full1``) and of runs C11 and C17
   * - DR-15
     - A second STEP on one set followed by a LOAD to that set: with one
       credit per set the LOAD is let through when the first STEP returns
       the set, and overwrites the operands the second STEP reads.
     - serious
     - The router keeps a count of outstanding STEPs per tile and set, and a
       LOAD to set s waits until every masked tile's count for s is zero.
     - fixed
     - hazards (second STEP on a set, then a LOAD to that set)
   * - DR-16
     - The load unit cannot transpose an operand: the line permutation moves
       whole words, so an operand stored transposed by the host cannot be
       loaded.
     - serious
     - A layout bit per operand and set (layout K or O) chosen by the LOAD,
       with the read selects and the gather network following the layout.
       The read latency does not change.
     - fixed
     - hazards (A in layout O and B in layout K), tile run layouts
   * - DR-17
     - Capture hold between the core and the APB slave is checked in no
       timed mode, since capture is not a timed mode and the crossing has
       exceptions.
     - serious
     - A capture hold check of the project's own (``test_mode`` = 1,
       ``scan_en`` = 0, both corners, without the crossing exceptions) is to
       run after the clock tree, and what it reports is to be repaired.
     - fixed
     - capture hold check (``make capture-hold``) on the routed top of run
       C22: worst hold +8.4 ps at FF over the whole capture mode, +74.3 ps on
       the 62 crossing endpoints (run C19: +7.0 ps and +14.4 ps)
   * - DR-18
     - The interface notes gave back-to-back APB accesses every 6 ``pclk``
       cycles, but the slave waits for the previous acknowledge to fall: such
       accesses start every 7 cycles, and the first after ``presetn`` rises
       takes 7. Found by the cluster bench's access length check, added for
       a surviving mutant of the acknowledge synchronizer.
     - minor
     - The interface notes now give the slave's timing; the RTL is frozen
       and no requirement sets the access length.
     - fixed (document)
     - cluster bench, APB access length check in every run (at least 5
       cycles, exactly 5 after two idle cycles)
   * - DR-19
     - ``mbist_mode`` has no timing against ``clk`` (a test port, held by case
       analysis), yet the refusal depends on the cycle in which it is seen. A
       late arrival at some of the 16 slice copies of ``op_ready`` tears a
       line: 16 bits of the next line are lost while the router stop counts
       it as taken.
     - serious
     - One two-stage synchronizer at the notch feeds every register of the
       router that reads ``mbist_mode``, and the cycles of the memory test
       section count from its output.
     - fixed
     - equivalence of the routed top with the patched RTL (the synchronizer
       is in it); cluster bench, memory test checks, which count op_ready's
       cycles from the synchronized copy
   * - DR-20
     - A header held across the test: the text allowed three readings of the
       cycle in which it is decided and of ``op_ready`` after the fall, two
       of which lose a line.
     - serious
     - A held header is decided from cycle F + 1, as one that waited for
       credits, and ``op_ready`` is 0 until then. A held payload line goes
       out in cycle F + 1.
     - fixed
     - cluster bench, memory test checks in every run: ``op_ready`` in every
       cycle after the fall, with a header held (run mbist) and with payload
       held (runs mbist_fault)
   * - DR-21
     - The host's rule (raise ``mbist_mode`` only while TILE_STATE busy is 0)
       forbids the interrupted LOAD that the text allows, and busy 0 does not
       show that a STEP sent before has finished.
     - serious
     - The host drains every tile that ran a STEP and raises ``mbist_mode``
       after the last beat (``res_last``) of each. LOAD lines may go on.
     - fixed (document)
     - cluster bench, mbist runs, which follow the rule
   * - DR-22
     - An MBIST start written before ``mbist_mode`` reaches the controller is
       ignored and leaves done and the fail bits of the previous run, which
       the host reads as a pass.
     - serious
     - The host reads MBIST after its start write and writes start again
       until running reads 1. The behaviour is that of release 1.0 and the
       RTL of the controller is unchanged. Release 1.3 fixes it in the
       hardware. Every start written with no run in progress clears done,
       so a refused start reads running 0 and done 0.
     - fixed (document), fixed in release 1.3
     - cluster bench of release 1.2, runs mbist_fault: a start written before
       ``mbist_mode`` rises leaves MBIST at 00000006, and the start written
       again runs. In release 1.3's bench (``eco/bench3.patch``) the same
       start leaves MBIST at 00000004 in run mbist_fault, and a start with
       ``mbist_mode`` low after a passing run leaves 00000000 in run mbist
   * - DR-23
     - The refusal window was given as from the cycle after the rise to the
       cycle after the fall in one place and as R + 1 to F in another.
     - minor
     - R + 1 to F everywhere.
     - fixed (document)
     - cluster bench, memory test checks
   * - DR-24
     - A header due to be decided in the cycle in which the test starts: the
       specification (decisions held from frozen, one cycle late) and the
       interface (none decided from cycle R) disagreed.
     - minor
     - Decisions are held from cycle R, by the synchronized copy and frozen
       together, in the RTL and both texts.
     - fixed
     - cluster bench, run mbist_fault with seed 4: a malformed header offered
       two cycles before R sets no ERROR bit until the test has ended
   * - DR-25
     - ``rst_n`` released shortly before the fall: the text said ``op_ready``
       returns at the fall, the reset rules say 7 or 8 edges after the reset.
     - minor
     - ``op_ready`` returns at the later of the two.
     - fixed (document)
     - none
   * - DR-26
     - The ID register's reset value still showed version 0x01.
     - minor
     - 0x7C7A0284.
     - fixed (document)
     - cluster bench, ID version read
   * - DR-27
     - An interrupted exponent LOAD was called undefined, though its lines
       go to registers, and "lines may arrive at any time" read as covering
       the other test ports too.
     - minor
     - An exponent LOAD completes normally across a test, and the sentence
       is limited to memory test.
     - fixed (document)
     - cluster bench of release 1.2, run mbist: an exponent LOAD with its
       first line in flight at the rise, checked beat by beat after the test
   * - DR-28
     - The island distance was derived with an LVT ``INVx2`` driving the
       detour, but a metal-only fix cannot resize the existing driver. A
       register's ``DFFHQNx1`` (RVT, 7.8 kΩ at SS) into 30 µm of wire gives
       98 ps of slew, and with the spare's slower response the detour costs
       about 110 ps, not 61 ps.
     - serious
     - The floorplan gives both figures, 61 ps for an LVT driver and 110 ps
       for a register, and 116 ps and about 200 ps for a spare of the whole
       kit at 60 µm, and takes the budget from the endpoints that can afford
       them at SS. A path with less slack needs a nearer spare or a spare
       buffer beside its driver.
     - fixed (document)
     - the final stage of each level counts the endpoints by setup slack
       against those delays (``eco2.endpoints.rpt``)
   * - DR-29
     - The island table came from the trial planned at 30 µm, in which
       legalization left 7 cells of the top up to 30.8 µm from a spare, and
       the text allowed a spare beyond 30 µm.
     - serious
     - Islands are planned at 26 µm, and every placed cell is checked within
       30 µm of a spare on the final placement. The counts and goals come
       from the recorded layouts.
     - fixed
     - ``make eco2-reach``, seen failing with a distance of 5 µm
   * - DR-30
     - Reach held for a spare of any kind only. The four-spare islands that
       fill the top's margins and channels hold no flop, XOR, AND-OR or
       OR-AND, and a cell there could be 35 µm or more from one (up to
       430 µm in the trial layout).
     - serious
     - Islands with the whole kit are planned first, until every cell has
       one within 52 µm, checked at 60 µm for each kind of the kit; the
       four-spare islands then bring a spare within 30 µm.
     - fixed
     - ``make eco2-reach``, each kind of the kit against 60 µm
   * - DR-31
     - Inserting three inverting scan flops flips the polarity of every
       later flop of that chain and lengthens it to 1,572, while the
       integration notes kept release 1.0's chain table. The ``_scan``
       names also match no register of the start netlist by name, which
       leaves a proof that pairs registers undecided.
     - serious
     - The order files are traced again from the routed netlists and the
       scan connection table names the new lengths. The equivalence proof
       of the top maps the three registers to their scan flops.
     - fixed
     - ``make eco2-scan-chains``, ``eco2-scan`` and ``eco2-equiv``
   * - DR-32
     - "M1 and the layers above it" let a tile fix use M7, where the top's
       result wires cross the tiles, and M8 and M9, which carry the supply.
     - minor
     - A metal-only change keeps to M1 to M6 inside the tile's released
       obstructions, with its pins unchanged, and to M1 to M7 at the top,
       and never touches M8 or M9.
     - fixed (document)
     - none until that change's own sign-off, whose [frozen] table can hold
       the other layers
   * - DR-33
     - Release 1.3's select term for ID version bit 8 was matched on
       random-pattern signatures alone and was bit 9 of whatever register
       is read. Bit 8 of ERROR, MBIST_FAIL0 to MBIST_FAIL2 and TILE_STATE
       then reads as bit 8 OR bit 9, so tile 1's ``e_out`` mismatch alone
       reads ERROR 0x00000300 (trial E1). The equivalence check and the
       gate-level march both show it.
     - serious
     - Every candidate net is proved by a SAT miter of its cone and the
       synthesis's cone over the register states and ports, and the
       prover's counterexamples refute the other candidates. No edit is
       written until the next states of all 15 changed registers are proved
       equal to the synthesis of release 1.3's RTL. The select term is now
       a spare NOR2 of two existing nets.
     - fixed
     - ``make eco3-equiv`` (the changed top against that synthesis), the
       gate-level march on the changed top (``make eco3-march``), which
       reads TILE_STATE while a tile is busy, and the mapping's own proof in
       ``make eco3-layout``
   * - DR-34
     - A low pulse of two cycles on ``mbist_mode`` at an element's issue
       edge stops the controller, but every tile starts the element once
       the pin is high again. Its done reaches the sequencer at the 523rd
       edge after the fall, not the 519th that the text gave. A start at the
       519th, which the text allowed, counts it as the end of element 0, so
       a run on fault-free macros ends with all 80 fail bits set. A high
       pulse that the synchronizer misses still switches the collars.
     - serious
     - ``mbist_mode`` has a minimum high time of 4 cycles and, after a fall
       that stops a run, a minimum low time of 530 cycles. The bound is
       taken from the latest element that the controller can issue (the
       tiles' 6th edge after the fall, done at the sequencer by the 525th),
       and the host's wait of 530 cycles covers it by 10 edges without the
       APB write's latency. The two table rows that assumed the pin stays
       low are corrected.
     - fixed (document), outcome untested
     - The bench checks its own ``mbist_mode`` stimulus against both
       minimum times, and its restart after a fall mid-element (run
       mbist_fault) waits the 530 cycles; the check fails on two faulty
       bench copies (a restart after 529 cycles, a high pulse of 3 cycles)
       in ``make eco3-bench-selftest``. No case drives a shorter pulse to
       show the design's outcome, which the specification does not allow.
   * - DR-35
     - Release 1.3's done gate took the OA22 of the controller's island,
       the only one within 60 µm of 877 cells around the MBIST sequencer,
       so release 1.2's reach of each kind of the kit within 60 µm no
       longer held for those cells (trial E1).
     - serious
     - The mapping passes over any spare whose taking breaks release 1.2's
       reach (any spare within 30 µm, each kind of the base kit within
       60 µm). Done's gate is made of two NAND2 and an inverter. With the
       six spares of trial E3 out, the farthest cell is 26.73 µm from a
       free spare and at most 55.94 µm from a free spare of each kind.
     - fixed
     - ``make eco3-reach`` on the final layout
   * - DR-36
     - The span across the middle row was derived on M7 (240 µm at
       117 ps), but the route has no layer rule and put the net 182 µm on
       M5 and 34 µm on M4 down the channel between tiles 4 and 5, and only
       3.6 µm on M7 (trial E1). The first wire's driver is an RVT
       ``INVx1``, not the LVT ``INVx2`` of the island distance.
     - moderate
     - The span is derived on M5, the layer that the router takes (222 µm
       at about 150 ps), and the first 27.5 µm with the real ``INVx1``
       (about 27 ps). The route is not held to M7. The span's slew and the
       path's slack are left to sign-off.
     - fixed (document)
     - the derivation on M5 (specification, Release 1.3), and the
       electrical (slew against 0.32 ns) and slack checks of
       ``cluster_eco3``'s sign-off
   * - DR-37
     - The specification's goal for nets rerouted was a placeholder, and
       the sign-off configuration's 32 counted the trial's five spares,
       not the three that the plan described.
     - minor
     - The specification lists the six spares that the mapping takes and
       derives 33 from them, the 17 nets of the plan and at most one
       released held net over each of the 16 signal pins. The sign-off
       configuration carries 33. Trial E3 routed 19.
     - fixed
     - the goals check of ``cluster_eco3``'s sign-off (nets rerouted at
       most 33)
   * - DR-38
     - The grade's limit on the top's clock arrival from the reset ports was
       derived from the mean arrival with no derate, and the specification
       gave two figures (750 and 780 ps). The ports' 100 ps count from the
       late arrival at the reference register (729.4 ps for a mean of
       683.8 ps in G1), so zero slack falls at a mean of about 751 ps and
       780 ps fails by about 31 ps.
     - serious
     - The limit is derived once from the late arrival, 1.067 times the
       mean, with 30 ps of wire and 30 ps in hand: a mean of at most about
       700 ps at SS on extracted wires. The specification states that the
       flow's clock stage reads the tree later and may show a miss that
       routing clears.
     - fixed (document)
     - the recovery and bound items of the slack check in
       ``cluster_1100mhz``'s sign-off (the bound at 909 ps), and
       ``make grade-bounds`` (the bound is 909 ps in every mode)
   * - DR-39
     - The tile kept release 1.3's 350 ps at its pins and the top 559 ps,
       but the top's paths across a tile edge took 589 ps at SS in G1
       (``u_broadcast.column_data[534]`` to ``g_tile[2]`` ``op_data[22]``)
       and 588 ps (``res_data[47]`` of ``g_tile[7]`` to a column head's
       ``land_data``). They met only because the tile's own port paths left
       114 to 133 ps of their 350 unused, so a tile that used its budget
       would break them.
     - serious
     - The cycle is split anew at the tile's pins: the tile keeps 290 ps
       (its port paths used at most 263 ps in G1) and the top 619 ps. The
       grade's tile constraints give each port's maximum delay again, and
       the tile's sign-off configuration takes 619 ps outside.
     - fixed
     - the tile's sign-off ``tile_1100mhz`` on G5 against 290 ps inside,
       and the top's sign-off ``cluster_1100mhz`` with the tile's views
   * - DR-40
     - The specification said that registers on both sides of a tile edge
       see the clock within 30 ps, but the tree is balanced with the tile's
       SS insertion only, and the tile's tree scales from SS to FF by 0.58
       against the top's 0.66. In G1 the tile's registers less the top's
       were +38.6 ps for T3 at SS and −33.5 ps for T5 at FF, and no check
       read the figure.
     - moderate
     - The specification states the scaling and that the 30 ps is read at
       both corners. ``make grade-edge-skew`` reads the difference of each
       tile at SS and FF and fails over 30 ps.
     - fixed; in G5 every tile is within 30 ps (largest −27.6 ps, T3 at
       FF)
     - ``make grade-edge-skew`` and its self-test
   * - DR-41
     - The Vt plan said that port buffers stay out of SLVT, but 14 port
       buffers and 3 hold buffers were SLVT in G1, and the fill put 974
       SLVT fill cells in the tile and 9,785 in the top (6,493 of them
       ``DECAPx10``), whose leakage no model counts. The plan's leakage ratio
       (SLVT ten times RVT) was wrong: at TT a ``BUFx2`` leaks 136 pW in RVT
       and 13,615 pW in SLVT.
     - moderate
     - The plan allows SLVT in any combinational cell that repair swaps,
       port and hold buffers included, and keeps flops, clock gates, clock
       buffers, spares and decaps out of it. Decaps are RVT and LVT only;
       SLVT fillers, which hold no transistors, stay because the detailed
       placer needs them next to SLVT cells (DPL-0050). The ratios and the
       leakage of both levels are taken from the kit's Liberty and from
       sign-off's power check.
     - fixed
     - ``make grade-vt-share`` (share and barred kinds) and its self-test
       with an SLVT spare
   * - DR-42
     - The macro input target (50 ps of setup slack at SS with the collars)
       was checked for release 1.3's tile by the routed targets, but no
       target of the grade ran that check, and the check skips its macro
       section for any block not named ``tile``.
     - moderate
     - The routed targets go by the level's top module and stop on an
       unknown one, and ``make grade-tile-targets`` runs them on the grade's
       tile with its spares (SLVT share, macro input slack at SS, read and
       load stages, chains), in the grade's sign-off target.
     - fixed
     - ``make grade-tile-targets`` and its self-test (the release's five
       cases and an unchained flop)

   * - DR-43
     - The specification gated ``op_ready`` and ``res_valid`` with the raw
       ``rst_n`` alone, while the router and the collector take their reset
       at the 4th ``clk`` edge after the assertion. An ``rst_n`` pulse that
       spans one edge, with a DRAIN header offered from the first cycle after
       the release, had the header taken in the second cycle and dropped by
       the router's reset two edges later; ``op_ready`` read 1 for 4, 3, 2
       and 1 cycles after pulses that span 0 to 3 edges, and a waiting result
       beat was offered again for three cycles and then withdrawn.
     - severe
     - Each pin is also gated by the core reset synchronizer's output and by
       its unit's reset copy, and ``apb_pready`` by the APB reset
       synchronizer's output (``eco/rtl4.patch``, ID version 0x04). The
       specification's section Resets states the gating as built.
     - fixed in release 1.5
     - bench runs ``reset_core`` and ``reset_apb`` with pulses of 0 to 4
       edges, and ``make bench4-selftest``
   * - DR-44
     - An APB access hit by ``rst_n`` in its last ``pclk`` cycle (a write of
       0 to CONTROL, with ``apb_pready`` at 1) ended with ``apb_pslverr`` 0,
       since the slave's response register had loaded the edge before, and
       CONTROL read 0x1 after the reset. The interface asks for an error.
     - moderate
     - ``apb_pslverr`` is forced to 1 and ``apb_prdata`` to 0 at the pins
       while the APB side's copy of the core reset, cleared at once by
       ``rst_n``, is 0 in an access's last cycle.
     - fixed in release 1.5
     - bench run ``reset_apb``, and ``make bench4-selftest``
