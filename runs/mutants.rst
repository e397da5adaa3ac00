Mutants left by the benches
===========================

The sign-off runs of the tile (T6) and of the cluster (cluster-full6) left
five mutants alive. Four bench runs were added against them, three at the
tile and one at the top, and the mutant check was run again at both levels
in the partial sign-off runs ``tile.mutants`` and ``cluster.mutants``. Both
were made on the uncommitted tree that becomes the next commit, with the
benches of ``tile.function`` and ``cluster.function``, where every run
passes. Coverage is 100% of lines and 99.5% of branches at the tile and
98.8% and 97.2% at the cluster, against 90% for each.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all / control)
     - Run
     - After (all / control)
     - Run
   * - Tile
     - 93.3% / 95% (28 of 30, 19 of 20)
     - T6
     - 96.7% / 100% (29 of 30, 20 of 20)
     - ``tile.mutants``
   * - Cluster
     - 93.3% / 100% (28 of 30, 20 of 20)
     - cluster-full6
     - 96.7% / 100% (29 of 30, 20 of 20)
     - ``cluster.mutants``

New runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Mutant caught
   * - Tile ``load_stall``
     - The header and row line of an exponent load on set 0, then no line
       until a step on set 1 has finished, then the column line
     - Exponent register bit inverted (``u_exponents.row_q[442]``, set 1,
       row 23, bit 2)
   * - Tile ``short_reset``
     - A one-cycle reset at the tile pin, placed 2 to 9 cycles before a
       step's set credit, then a check that ``op_busy`` falls and that no
       credit follows
     - Lost reset of the writeback valid bit ``valid1_q``
   * - Tile ``capture``
     - ``test_mode`` at 1 and ``scan_en`` at 0 for three steps with idle gaps
       of over 100 cycles, then an accumulating step in func mode
     - None of its own (it also fails on the exponent mutant)
   * - Cluster ``test_mode``
     - APB reads and writes driven on ``clk`` in test mode, first with
       ``pclk`` stopped and then running, compared in data and in cycles
     - Test clock mux select stuck at 1 (``u_apb_clock_mux.select_n``)

The inverted exponent bit toggles on every edge of the exponent clock gate
that does not write it. A whole load writes two lines, so the bit is right
again after each load, and the older runs read it only then. Between the two
lines it is wrong, and ``load_stall`` holds that window open while set 1 is
read:

.. code-block:: text

   ERROR 10169500 ns cycle 10169: word 354 (tag 51): ffffffba0000006cffffffd5fffffda9 expected fffffbab000006c8fffffd53ffffda95

With the gate held open in ``capture`` the bit toggles in every cycle, and
the same mutant fails that run too (47 wrong words, run by hand with the
check's mutant bench). The stale valid bit after a short reset retires a
block that is no longer there, so the writeback stays busy:

.. code-block:: text

   ERROR 34082500 ns cycle 34082: op_busy high after a one-cycle reset 4 cycles before the set credit

With the select stuck at 1 the APB slave is clocked by ``clk`` OR ``pclk``,
and loses every ``clk`` edge while ``pclk`` is high:

.. code-block:: text

   ERROR 343500 ns cycle 343: read of 000 in test mode with pclk running: 7c7a0184 pslverr 0 in 15 cycles, expected 7c7a0184 in 9

Survivors
---------

Tile, array clock gate test enable inverted (mutant 12, pin SE of
``u_array.u_clock_gate.u_icg``). The ``capture`` run was tried against it,
together with every func-mode run. ``test_mode`` reaches only the test
enables of the tile's four clock gates. With the mutant the array clock runs
in every cycle in func mode and stops 24 cycles after the last read of A in
capture mode, the reverse of the design. The array has no register with a
load enable, so a closed gate stalls all of it at once, and the 24-cycle
hold is sized for the last product of a block to drain first. The accumulators restart at each
block's first flag and the drain registers load only on its last flag, so
the extra or missing edges while idle change nothing that a later output
reads. The func-mode runs (gate closing) and the capture run (gate open)
match the model alike. The difference shows on the gate's output and in the
netlist's scan shift through the array. RTL has no scan chains, and the
sign-off design check allows no reference inside ``dut`` from the bench.

Cluster, MBIST done flag of tile 1 inverted (mutant 9,
``u_mbist.tile_done[1]``). The runs ``mbist`` (start ignored outside mbist
mode, then March C- on all 80 macros) and ``mbist_fault`` with and without
seed 4 (a stuck cell in a random operand bank, a march through an APB reset,
APB resets at several points of the start write, a result bank fault) were
tried. While the controller waits it ORs every returned done flag into its
finished set, and the inverted flag is high whenever tile 1 is not pulsing,
so tile 1 counts as finished from the first waiting cycle. The controller
then moves on at the same edge as before unless tile 1 finishes after
another tile. Every tile takes each element from the same register stage in
the same cycle, runs it for N + 5 cycles whatever the data or faults, and
leaves reset in the same cycle. ``mbist_mode`` changes only while the
cluster is idle, and no operand line may arrive while it is 1, so no input
lets tile 1 finish apart from the others.

Not run
-------

Gate simulation of the new runs on the synthesized and final netlists was not
run, nor any check other than lock, design, bench, coverage and mutants. The
cluster bench now has 12 runs, the most that the sign-off allows, and the
tile bench has 11.

.. list-table::
   :header-rows: 1

   * - Partial run
     - Checks
     - Cores
     - Wall time
   * - ``tile.function``
     - lock, design, bench, coverage
     - 2
     - 38 s
   * - ``cluster.function``
     - lock, design, bench, coverage
     - 2
     - 68 s
   * - ``tile.mutants``
     - mutants
     - 1
     - 3 min 12 s
   * - ``cluster.mutants``
     - mutants
     - 1
     - 23 min 27 s

Release 1.1
===========

The changed top's mutant check runs on the patched RTL with the patched bench
(runs K18 and R3, and the partial run of the bench's own work at four cores).
The draw changed by one mutant in the router's new logic, ``!frozen``
inverted in the payload forwarding, which run ``errors`` catches. The other
29 are those of release 1.0, with the same survivor: the MBIST controller's
done flag of tile 1 inverted. The patched bench, run with that mutant built
in, passes all twelve runs, and so did a probe, not kept in the bench, that lowers ``mbist_mode`` at
six points in the middle of an element and then runs a whole march.

Release 1.2
===========

Release 1.2's top keeps release 1.1's RTL, and its mutant check runs on the
same patched RTL with release 1.2's bench (runs S15 and R4). The draw is
release 1.1's: 29 of 30 caught, 20 of 20 of the control mutants. The
router's ``!frozen`` inverted in the payload forwarding is caught, by run
``backpressure`` in this draw (``errors`` in release 1.1's).
The survivor is the same, the MBIST controller's done flag of tile 1
inverted. The tile's draw and survivor are release 1.0's (run S15).

Release 1.3
===========

Release 1.3's mutant check runs on release 1.3's patched RTL with its bench
(run E4): 29 of 30 caught, 20 of 20 of the control mutants (one more proved
equivalent). Two mutants of the draw fall in the MBIST controller,
``all_finished`` stuck at 0, which run ``mbist`` catches, and the done flag of
tile 1 inverted, the survivor of every release since 1.0. No mutant of the
draw falls on a line that release 1.3 changed; the sign-off command draws
them itself. The changed lines are mutated by hand instead, as the faulty
copies of ``eco3-bench-selftest`` (``tests/cases/eco3_bench/``): the
controller on the raw pin or one cycle behind the router, a synchronizer of three stages, done
cleared only by a start that runs, done kept by a refused start after a pass,
a fall ignored, and version 0x02. The bench kills all seven (CI on e5c76a9).
