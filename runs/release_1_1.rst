===========
Release 1.1
===========

Release 1.1 makes the operand port refuse lines during memory test (the
interface's memory test section). It is an engineering change on the routed
top of release 1.0: ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to
copies of the RTL, the testbench and the model, the patched top is synthesized
as the release was, and ``make eco1-final`` brings the changed registers' cones
into ``build/cluster/spacing.odb`` (``flow/cluster/eco1.tcl``,
``eco1_route.tcl``, ``eco1_final.tcl``, ``eco_cones.py``, ``eco_splice.py``).
The tile is not changed.

Trial runs
==========

The ECO stage was worked out in trial runs K1 to K17 on the routed top, with
the scripts as they stood before commit 2cde119 up to K16 and at that commit
for K17, each
judged by the flow's own extraction and, from K7 on, by the sign-off command
on the checks that a layout change moves (frozen, equiv, slack, electrical,
parasitics, routing, clocks). Their logs were overwritten run by run, so only
the figures below, read from each run's reports when it ended, are kept.

* The first trials reused every routed net whose simulated signature matched a
  net of the new netlist, which kept the patch small (413 cells). Simulation
  with 2,048 uniform patterns missed the two read data registers of the ID
  version, whose decode is reached once in 2^17 patterns. Patterns a third of
  which are sparse and a third dense found all 139 changed registers, the same
  set as an equivalence check of the two syntheses. The equivalence check of
  the patched netlist still failed on 24 registers (run K6), where a net had
  matched by chance. The cones are now copied whole, back to registers, ports
  and tile pins, which the routed netlist names alike.
* A detailed route of the whole top moved the wires of 387 nets that the
  change did not touch (K4). The changed nets are now routed in a session of
  their own, from the placed DEF, with every other net held as special wiring,
  and spliced back into the DEF. Held wires on M1 and M2 over a new cell's
  pins left them without access (DRT-0073, K5), so those nets are routed again
  too (206 to 268 nets in the later runs). Among them were five clock leaf
  nets (K7). Clock wires now stay: the places under them are blocked while the
  new cells are placed.
* With the full cones, sign-off read −1.1 ps of setup on ``read_data[25]``
  from the APB reset synchronizer (K7). The repair had buffered an old net on
  that path, once the new cones loaded it. Repair now works only on nets that
  new cells drive, and a routed net that the cones read gets a tap (a buffer
  beside its driver) where its slack is under 100 ps, its driver is more than
  15 µm away, or the new netlist gives it more than four loads. Taps on every
  such net cost the new paths 30 to 45 ps (K8, −1.0 ps in the flow); taps on
  critical nets alone left far loads on weak drivers, with up to 0.49 ns of
  slew on 42 pins (K12); 32 new loads on one near register output gave 0.37 ns
  (K16).
* The repeaters in front of a changed register, buffers and inverter pairs,
  are kept and driven by the new cone (K11 on): without them a new cone drove
  the long wire to a column register of the broadcast through weak repair
  buffers (K10, +8.0 ps in the flow).
* The new registers' clock pins joined a clock leaf net that was held, so
  they were left unrouted (K16, found by the parasitics check and by the
  hand-off read-back). The clock nets that gain pins are now routed with the
  change. Brackets in the new registers' names are escaped as the database
  escapes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added, swept
     - Setup, hold (flow)
     - Outcome
   * - K7
     - whole cones copied
     - 642, 584
     - +40.9, +8.8
     - sign-off setup −1.1 ps (``read_data[25]``)
   * - K8
     - taps on every routed input, repair on new nets only, clock wires
       blocked
     - 822, 584
     - −1.0, −1.1
     - taps too slow on the new paths
   * - K9, K10
     - taps under 60 ps and under 150 ps of slack
     - 642 and 645, 584
     - +1.9 and +8.0, +1.5
     - a new cone drives a long wire through weak buffers
   * - K11
     - repeaters kept
     - 645, 564
     - +25.6, +6.7
     - \-
   * - K12
     - repair spends area (hook), new registers on a changed register's clock
     - 645, 564
     - +42.7, +9.4
     - sign-off slack passes, slew fails on 42 pins
   * - K13
     - taps also for far nets, hold margin 15 ps
     - 716, 564
     - +21.5, +8.1
     - hold buffers in the port registers' setup paths
   * - K14, K15
     - far taps for registers and gates only, hold margin 10 ps; inverter
       pairs kept, taps under 100 ps
     - 710 and 708, 564 and 556
     - −0.8 and −7.8, +6.6 and +9.8
     - a buffer far from its new load slews at 353 ps
   * - K16
     - taps for far nets of any driver
     - 714, 556
     - +48.4, +9.2
     - new clock pins unrouted, slew on 32 pins
   * - K17
     - clock nets with new pins routed, taps for wide nets
     - 765, 556
     - +46.2, +8.8
     - the layout of release 1.1

K17's layout was rebuilt twice more from the committed scripts with byte-for-byte
the same DEF and netlist, so the stage repeats at its thread count.

Whole sign-off of the changed top (K18)
=======================================

K17's layout, rebuilt from commit cb74e24's scripts, went through the whole
sign-off run of ``signoff/cluster_eco1.toml`` without the release bars and
with ``--record`` (run K18, 1,922 s at ten cores, beside CI): SIGNOFF PASS,
30 checks, with frozen, goals, equiv and rtl among them. Its figures went
into ``runs/signoff.csv``, which the release bars compare with.

::

    PASS  frozen       7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  slack        63 of 63 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 849 s
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Release run R3
==============

Release 1.1 is commit b6dd1b6. Run R3 is one ``make signoff`` from a clean
clone of that commit with ``build/`` empty, started at 23:08 UTC on
2026-12-22 on the machine of 15 cores. It rebuilt release 1.0's tile and top,
applied the change, proved it, ran the whole sign-off runs of the tile and of
the changed top with the release bars, every own check with its self-test on
the changed top, and ``make handoff``. All 32 targets passed in 3,367 s
(56 min), and both sign-off runs end SIGNOFF PASS. The excerpts are in
``runs/excerpts/release_1_1_signoff.txt``, ``release_1_1_checks.txt`` and
``release_1_1_handoff.txt``.

.. list-table::
   :header-rows: 1

   * - Part
     - Targets
     - Duration
     - Verdict
   * - Tile to GDS, the tile snapshot for the top, cell models
     - ``tile-final``, ``cluster-tile-snapshot``, ``check-cell-models``
     - 88 s
     - pass
   * - Tile sign-off, beside the tile's own checks, release 1.0's top, the
       change and its checks
     - ``tile-signoff``; ``tile-scan``, ``tile-march`` with self-tests;
       ``cluster-final``, ``tile-targets``, ``eco1-final``; ``eco1-equiv``,
       ``eco1-scan``, ``eco1-march``, ``eco1-reset-check``,
       ``eco1-cluster-handoff`` with self-tests
     - 958 s (``cluster-final`` 443 s, ``eco1-final`` 166 s)
     - SIGNOFF PASS, 29 checks; every own check passes
   * - Changed top's sign-off
     - ``eco1-signoff``
     - 1,995 s
     - SIGNOFF PASS, 31 checks
   * - Checks of both levels, hand-off views
     - ``eco1-flat-timing``, ``eco1-capture-hold``, ``eco1-ir-sum``,
       ``eco1-clock-figures``, ``handoff``, each with its self-test
     - 423 s (``handoff`` 294 s)
     - every one passes

The layouts that R3 built are byte-identical to the earlier ones, by the
SHA-256 sums of their DEFs: the tile (003d234f…) and release 1.0's top
(bed25295…) to those of R2, so release 1.0 still rebuilds from ``make
tile-final cluster-final``, and the changed top (4cd6fa16…) to K17's.
Release 1.0's top was not signed off again in R3: the change starts from it,
and its own whole sign-off run stands in R2.

.. list-table:: Release 1.0 against 1.1 (top)
   :header-rows: 1

   * - Figure
     - Release 1.0 (R2)
     - Release 1.1 (R3)
   * - Setup slack at SS, every mode
     - +19.0 ps
     - +16.5 ps
   * - Hold slack at FF, every mode
     - +8.4 ps
     - +6.7 ps
   * - Flat timing, setup at SS and hold at FF
     - +18.9 ps, +8.4 ps
     - +16.4 ps, +6.6 ps
   * - Capture hold at FF, crossing paths
     - +8.4 ps, +74.3 ps
     - +6.8 ps, +74.3 ps
   * - Cells synthesized (top)
     - 15,103
     - 15,142
   * - Cells placed (top, with taps and fill)
     - 29,056
     - 29,284 (784 added, 556 removed)
   * - Power at the workload
     - 739.7 mW
     - 739.7 mW
   * - IR drop, top and with the tile (VDD)
     - 1.71%, 2.18%
     - 1.71%, 2.18%
   * - March C- on 80 macros
     - 2,728 cycles
     - 2,729 cycles
   * - Frozen figures
     - \-
     - 784 cells added (at most 835), 556 removed (at most 642), none
       moved or resized, 1,806 nets rerouted (at most 1,926)

The hand-off's Liberty views of the changed top have no timing arc on
``mbist_mode``, as in release 1.0: its constraints hold the mode ports by case
analysis, and the port is now asynchronous to ``clk`` behind the router's
synchronizer. An arc from ``mbist_mode`` into the ready register would hold
only for a ``mbist_mode`` timed against ``clk``, which the review of the change
ruled out (DR-19).

What was not run: the bench cases that the README lists as open. One more DRC
draw of the changed top (seed 2) was run after R3 (``runs/drc_draws.rst``).
``make eco1-bench-selftest`` shows the patched bench's new checks failing on
the release RTL, apart from three that the release RTL meets too (a line
offered in cycle R is taken, ``op_ready`` at F + 1 and at F + 2). Those three
were seen to fail once each on a faulty copy of the patched router (a
one-stage synchronizer, ``halted`` without ``frozen``, ``frozen`` one cycle
later), made by hand and not kept. The three new registers stand outside the
scan chains.
