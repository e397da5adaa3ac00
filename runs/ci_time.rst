CI time
=======

CI runs ``make ci`` on a clean clone: five lanes side by side, the function
checks of both levels (lock, design, bench, coverage), the mutant checks of
both levels on one core each, and one lane with the flow through the tile's
placement, the equivalence proofs, the early sign-off of both levels and the
top through placement. Earlier clones took 28.7 and 34.5 minutes (commits
fc1e7c9 and 5d8ec6c) against an aim of 20.

Two clean clones were run with ``.ci/run`` and an empty home on this
machine, at commit dfad425 (the lanes of fc1e7c9 and 5d8ec6c, with the older
benches) and at the release commit 7e14cf6 (three more tile bench runs and
one more cluster run). Both ran beside other work (the load average was 9 to
17 on 15 cores), so their times are upper bounds.

.. list-table::
   :header-rows: 1

   * - Target
     - dfad425
     - 7e14cf6
   * - ``cluster-mutants`` (one core)
     - 1,442 s
     - 1,467 s
   * - ``tile-mutants`` (one core)
     - 292 s
     - 231 s
   * - ``tile-equiv-selftest``
     - 62 s
     - 72 s
   * - ``tile-early``
     - 51 s
     - 69 s
   * - ``cluster-function``
     - 39 s
     - 51 s
   * - ``cluster-early``
     - 27 s
     - 28 s
   * - ``tile-function``
     - 23 s
     - 25 s
   * - ``tile``
     - 23 s
     - 24 s
   * - ``cluster``
     - 15 s
     - 17 s
   * - ``tile-equiv``
     - 12 s
     - 13 s
   * - ``cluster-synth``, ``cluster-equiv-synth``, bump sources' self-test
     - 9 s
     - 9 s
   * - Whole ``.ci/run``
     - 24 min 2 s
     - 24 min 27 s

Every lane but the cluster's mutant check ends within five minutes, so that
check is the whole of CI's time. Of its 24 minutes, about 3.5 go to reading
the RTL, building the mutant bench and proving the unmutated model, and the
rest to the 30 drawn mutants and the redraws (52 equivalence attempts in all),
each of which the command first tries to prove equivalent, for up to 20 s of
processor time, before it runs the bench. The bench runs themselves take 2.6 s
of simulation for all twelve.

The function checks of both levels and the two one-core mutant lanes already
run side by side, so no reordering of the lanes shortens CI. The check would
be shorter on more cores, but at more than one core the command writes each
bench run's limiting script while other threads start processes, and a run
can then stop with "Text file busy" (seen in CI on b9407f7). CI keeps one core
for it, and its time stays at about 24 minutes on a loaded machine, over the
aim of 20. No check or mutant was dropped.

A third clean clone, at commit 1566cf7 (the release commit with records and
documents added), ran with nothing else on the machine after its first five
minutes (load average 1 to 2): 23 min 24 s in all, ``cluster-mutants``
1,404 s and ``tile-mutants`` 199 s. So the load explains little of the time,
and the one-core mutant check stays over the aim on an idle machine too.

Release 1.1 adds the patched top's function check (lock, design, bench and
coverage on the patched sources, ``eco1-function``) as a lane of its own
beside the others. A clean clone at commit b03d1db ran ``.ci/run`` in 23 min
58 s, beside the tile's sign-off run, the changed top's whole sign-off run at
ten cores and ECO layout runs: ``eco1-function`` took 67 s, ``cluster-mutants``
1,438 s and the whole run as long as that lane. CI therefore did not grow (24
min 27 s at 7e14cf6 on a loaded machine). The self-test of the patched bench
on the release RTL (``eco1-bench-selftest``, about 30 s) joined the same lane
after that commit and was not timed in CI.

A clean clone of the final commit of release 1.1's records (d227cd3), with
both new targets in their lane, ran ``.ci/run`` alone on the machine in 23 min
31 s: all 15 targets pass, ``eco1-function`` 57 s, ``eco1-bench-selftest``
27 s, ``cluster-mutants`` 1,411 s, the whole run as long as that lane. On an
idle machine release 1.0's CI took 23 min 24 s, so the two new checks add
nothing to CI's time, which stays over the aim of 20 minutes for the reason
above.

Release 1.2 adds the function check of its patched sources (``eco2-function``)
and the self-test of its bench cases on seven faulty copies of the patched
RTL (``eco2-bench-selftest``) to the lane of release 1.1's checks. A clean
clone at commit fb7c9f0 ran ``.ci/run`` with an empty environment and home
in 25 min 31 s, at a niceness of 5 beside release 1.2's release run R4
(layouts, then the tile's whole sign-off at four cores): all 17 targets
pass. The release lane took 523 s (``eco1-function`` 61 s,
``eco1-bench-selftest`` 33 s, ``eco2-function`` 77 s,
``eco2-bench-selftest`` 352 s), and ``cluster-mutants`` 1,531 s, the whole
run as long as that lane, against 1,404 to 1,467 s in the earlier clones.
The new checks end well inside the mutant lane, so they add nothing to CI's
time; the longer mutant lane came from the release run beside it, and CI
stays over the aim of 20 minutes for the reason above. No idle clone of
release 1.2 was timed.

Release 1.3 adds the function check of its patched sources (``eco3-function``)
and the self-test of its bench (``eco3-bench-selftest``: seven faulty copies
of the patched RTL and two of the bench) to the same lane. A clean clone at
commit e5c76a9 ran ``.ci/run`` with an empty environment and home in 22 min
47 s beside the release run R5 (layouts, then the tile's whole sign-off at
four cores): all 19 targets pass. The release lane took 697 s
(``eco1-function`` 49 s, ``eco1-bench-selftest`` 23 s, ``eco2-function``
61 s, ``eco2-bench-selftest`` 235 s, ``eco3-function`` 64 s,
``eco3-bench-selftest`` 265 s), and ``cluster-mutants`` 1,367 s, the whole
run as long as that lane. The new checks end well inside the mutant lane, so
CI did not grow, and it stays over the aim of 20 minutes for the reason
above. The clone was taken before the bench's two stimulus cases and the
530-cycle wait were committed (6b19239); those were timed in the work tree
only (``eco3-bench-selftest`` about 270 s with the two cases).

Release 1.5 checks the current top's sources in place of releases 1.0 to
1.3's tops: the function check and the mutants of the patched sources
(``grade-cluster-function``, ``grade-cluster-mutants`` on one core) and the
self-test of the reset cases (``bench4-selftest``, 14 faulty copies), with the
sources prepared once before the lanes. A clean clone at commit 27e1b81 ran
``.ci/run`` with an empty home in 25 min 28 s, at a niceness of 10 beside the
release run R8 (layouts, then the tiles' whole sign-off runs): all 15 targets
pass. ``grade-cluster-function`` took 94 s and ``bench4-selftest`` 567 s in one
lane, and ``grade-cluster-mutants`` 1,528 s, the whole run as long as that
lane. CI stays over the aim of 20 minutes for the reason above.
