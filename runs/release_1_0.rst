Release 1.0 (run R2)
====================

Release 1.0 is commit 7e14cf6. Run R2 is one ``make signoff`` from a clean
clone of that commit with ``build/`` empty, started at 16:41 UTC on
2026-12-22 on a machine of 15 cores. It rebuilt both levels from RTL to GDS,
the top's two ECO rounds included, ran both whole sign-off runs with the
release bars (``--release``, under which nothing may be open), every check of
the project's own with its self-test, and ``make handoff``. Every one of its
29 targets passed, and both sign-off runs end SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Part
     - Targets
     - Duration
     - Verdict
   * - Tile to GDS, the tile snapshot for the top, cell models
     - ``tile-final``, ``cluster-tile-snapshot``, ``check-cell-models``
     - 110 s
     - pass
   * - Tile sign-off, beside the tile's own checks and the top to GDS
     - ``tile-signoff``; ``tile-scan``, ``tile-march``, ``reset-check``
       with self-tests; ``cluster-final``, then ``tile-targets``,
       ``cluster-scan``, ``cluster-march``, ``cluster-handoff`` with
       self-tests
     - 995 s (``cluster-final`` 506 s)
     - SIGNOFF PASS, 29 checks; every own check passes
   * - Top sign-off
     - ``cluster-signoff``
     - 2,001 s
     - SIGNOFF PASS, 30 checks
   * - Checks of both levels, hand-off views
     - ``flat-timing``, ``capture-hold``, ``ir-sum``, ``clock-figures``,
       ``handoff``, each with its self-test
     - 390 s (``handoff`` 353 s)
     - every one passes
   * - Whole run
     -
     - 3,496 s (58 min)
     -

The final DEFs of both levels are byte-identical to those of runs T6 and C22
as rebuilt at commit 40a6b18, so every figure of those runs carries over,
and the layout pictures in ``doc/images`` are drawn from these layouts
(``make tile-routed-picture cluster-picture``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster
   * - Setup slack at SS, every mode
     - +52.8 ps
     - +19.0 ps
   * - Hold slack at FF, every mode
     - +10.0 ps
     - +8.4 ps
   * - Flat timing of both levels (``make flat-timing``)
     - setup +18.9 ps at SS, hold +8.4 ps at FF
     -
   * - Capture hold (``make capture-hold``)
     -
     - +8.4 ps at FF, crossing paths +74.3 ps
   * - Static IR drop, worst rail
     - 0.468% (share 1.0%)
     - 1.714% (share 2.0%); 2.182% with the tile (``make ir-sum``)
   * - Power at the workload's activity
     - 89.6 mW
     - 739.7 mW
   * - Utilization
     - 54.3%
     - 69.9%
   * - Synthesized cells (size check)
     - 25,060 (at most 54,000)
     - 15,103 (at most 24,000)
   * - Die area (goals check)
     - 25,479.8 µm² (at most 25,480)
     - 303,823.4 µm² (at most 303,824)
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 98.8% and 97.2%
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - DRC, judged markers
     - 0 on 52 of 256 windows
     - 0 on 627 of 3,132 windows
   * - Step cycles at four columns, March C- cycles
     - 8,217
     - 8,217 and 2,728
   * - Scan chains (``make tile-scan``, ``make cluster-scan``)
     - 6, longest 977, no bit wrong
     - 52, longest 1,569, no bit wrong

The lock, size and goals checks are part of both whole runs and pass: the
copied limits hold the tile's outline to 25,480 µm² and the cluster's to
303,824 µm², and synthesis to 54,000 and 24,000 cells.

The sign-off command refuses ``--record`` together with ``--release`` ("CI
and releases compare figures with the record; write it in a run of your
own"), so R2 ran with ``--release`` alone. Both runs' record
checks passed (17 of 17 and 21 of 21 figures within their tolerance of
``runs/signoff.csv``), so that file, written by the record runs of T6 and
``cluster-full6``, stands unchanged for the release.

Excerpts are in ``runs/excerpts/``: ``release_targets.txt`` (each target
and its duration), ``release_signoff.txt`` (both sign-off reports),
``release_checks.txt`` (the project's own checks), ``release_handoff.txt``
(the views' read-back) and ``clock_figures.txt``.

The failed run R1
-----------------

The first such run, R1 at commit ef90ea5, started the top's sign-off as soon
as the top's layout was done, beside the tile's sign-off. The top's run read
the tile's power and the tile's judged GDS when it started, before the
tile's run had written them, and failed two checks:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail tct_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 22.79, recorded as 739.67 (within 14.8)

Every other check of both runs and every own check passed, and ``make
handoff`` failed only on the top's sign-off verdict that its manifest reads.
From commit 7e14cf6 on, ``make signoff`` starts the top's sign-off after the
tile's, which costs about eight minutes, and R2 was made from clean at that
commit.

Not run or open
---------------

The release bars hold nothing open, and ``signoff/pending`` is empty. What
stays listed in the README is outside the command's bars: the 16 µm bump pad
that the IR figure assumes, the DRC windows that no draw has taken
(``runs/drc_draws.rst``), the two surviving mutants (``runs/mutants.rst``),
the Liberty views without the ``-through`` and ``-to`` exceptions, and CI's
time of about 24 minutes (``runs/ci_time.rst``).
