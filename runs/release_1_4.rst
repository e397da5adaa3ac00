==========================
Release 1.4: 1.1 GHz grade
==========================

Release 1.4 is the 1.1 GHz speed grade of release 1.3: the same function laid
out anew at both levels with ``clk`` at 909 ps, in release 1.3's outlines,
pins and ports (the specification's section 1.1 GHz grade). ``make
signoff-1100`` builds both levels from the RTL and signs them off with the
project's own checks. No RTL change was needed.

Trial runs
==========

Each trial is a whole build of both levels from synthesis to the final DEF,
about 3 minutes for the tile and 8 for the top at 4 and 8 threads. The stages
repeat exactly at those thread counts.

* G1 took release 1.3's settings with SLVT allowed in repair and the core
  clock at 909 ps. The tile's first route placed its pins by ``place_pins``
  and moved 415 of its 438 pins, so the floorplans of both levels now place
  their signal pins from tables of release 1.3's layouts, after which the
  tile's pins and the top's ports are release 1.3's to the database unit. The
  tile then routed with +27.7 ps of setup at SS by the flow's extraction. The
  top's placement read −71.5 ps on the ``presetn`` synchronizer's last stage
  to the register block's read data, and its clock stage −6.6 ps on the
  reset ports' bound, now 909 ps, to the synchronizers' clear pins. Global
  routing left −24.2 ps on ``res_ready`` into the collector's
  ``output_beat``, a 400 ps port whose capture register sits 94 ps before the
  mean clock arrival. The routed top's repair round and the spacing stage
  closed both, +7.1 ps of setup and +5.9 ps of hold at the flow's last
  extraction, and a partial sign-off run (``--only slack,electrical``) read
  +12.2 ps and +5.7 ps.
* G2 built both trees of SLVT buffers, to cut the insertion delay from which
  the reset bound counts. The tile's tree came 27 ps earlier (243 ps at its
  latest register), but the top's tree reached the tiles' pins in 530 to
  576 ps and its registers at 790 ps on average (late edge, placement
  estimates), 13 ps later than G1, and the clock stage read −19.1 ps on the
  reset bound. The run was stopped at routing.
* G3 kept the SLVT tree in the tile alone. The top's tree, now balanced to a
  different tile view, reached the tiles' pins in 582 to 612 ps and its
  registers at 816 ps on average, and the reset bound failed by 43.5 ps at
  the clock stage. The route to the south-east tile's pin took 15 buffers, many
  of them single-fanout steps that the tree builder adds to match the tiles'
  own insertion, so the top's latency follows the tiles' pins and not the
  tile's tree. The run was stopped at routing.
* G4 is G1's settings again, and rebuilt G1's layouts stage for stage: the
  top's routed database came out the same, so its later stages were not run
  again. G4 went to a whole sign-off run of the tile (SIGNOFF PASS, +33.9 ps
  of setup and +8.6 ps of hold) before the review of the plan.
* G5 takes the review's fixes (``doc/design_review.rst``, DR-38 to DR-42). The
  cycle is split anew at the tile's pins, 290 ps for the tile and 619 ps for
  the top, since the top's paths across a tile edge took 589 ps in G1;
  decaps are kept out of SLVT; and a last round on the top with its spares
  (``flow/cluster_1100mhz/slew.tcl``) repairs the nets that come within 8% of
  the slew limit on the coupled extraction, since a partial sign-off run of
  G5 without it read three pins over 0.32 ns (0.3319 ns at ``_23294_/A3``)
  on two 168 µm nets driven by ``BUFx10`` cells. That round added 4 cells
  and routed 7 nets again. G5 is the grade's layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Tiles' pins (ps)
     - Top registers, mean (ps)
     - Worst setup at the clock stage
     - Result
   * - G1, G4
     - LVT at both levels
     - 508 to 563
     - 777
     - −6.6 ps, reset bound
     - Closed after routing, sign-off +12.2 ps
   * - G2
     - SLVT at both levels
     - 530 to 576
     - 790
     - −19.1 ps, reset bound
     - Stopped
   * - G3
     - SLVT in the tile
     - 582 to 612
     - 816
     - −43.5 ps, reset bound
     - Stopped
   * - G5
     - LVT at both levels, the tile at its new budget
     - 517 to 562
     - 803
     - −30.3 ps, reset bound
     - Closed after routing, sign-off +14.2 ps

The latencies are late-edge arrivals at SS on the clock stage's placement
estimates, read by a session that is not kept in the project. They read 50 to
120 ps later than the extracted tree: sign-off puts G5's top registers at a
mean of 689.4 ps (midway between early and late), and the reset bound passes
there by 67.1 ps.

Sign-off
========

G5's whole sign-off runs, with ``--record`` (commit 5a90ac2 holds the
record):

* ``tile_1100mhz``: SIGNOFF PASS, 28 checks, setup +39.0 ps at SS and hold
  +11.0 ps at FF in every mode, 98.8 mW, 0.42% of static drop.
* ``cluster_1100mhz``, on the tile's run of the same GDS: SIGNOFF PASS, 29
  checks, setup +14.2 ps and hold +3.4 ps, the reset bound at 909 ps met by
  67.1 ps, 814.7 mW, 1.89% of static drop.

Every own check of the grade passes on G5 with its self-test (``make
grade-*``, listed in ``flow/grade_checks.mk``, ``flow/grade_edge.mk`` and
``flow/grade.mk``): flat timing of both levels in every mode at SS and FF
(setup +10.1 ps, hold +3.8 ps), capture hold (+3.9 ps, crossings +49.0 ps),
the IR sum (2.30% on VDD), clock figures, the skew across each tile edge at
SS and FF (−27.6 ps at the most, T3 at FF), scan chains and shift through the
52 chains, the march with faults and the reset check on the routed netlists,
the floorplan and routed targets, the spares' reach (top 26.9 µm to a spare,
48.4 µm to each kind), the pins against release 1.3's, the 909 ps bounds in
every mode, the equivalence of both routed netlists with the RTL, and the
SLVT share.

Release runs
============

``make signoff-1100`` was run from clean clones with an empty home, as a chip
team would run it. Each rebuilt both levels from the RTL to the same DEFs as
G5, byte for byte (tile f809933a…, top 86856e20…).

* R6, at 5a90ac2 (4,999 s, beside other work): both whole runs end SIGNOFF
  PASS with the release bars, the record check passing (17 and 21 figures
  within their margins), and 47 of 49 targets pass. Two failed for reasons
  of the targets, not of the layouts. ``grade-vt-share`` had the final
  layouts as make prerequisites, so it started the sources' stamp while a
  lane beside it did the same, and the stamp's temporary file was gone
  (``rm: cannot remove 'build/src_1100mhz/inputs.stamp.new'``); it now reads
  the layouts as they stand (6bdfa0f). ``handoff-1100-selftest`` ran the
  constraints writer's cases on release 1.0's tile build, which a clone that
  builds only the grade has not (``ORD-0007`` on ``build/tile/route.odb``);
  they now run on the hand-off's own tile build (ef688ee). R6's hand-off
  also read the top's database from before the slew round, which 6bdfa0f
  corrects.
* R7, at 6bdfa0f (5,247 s, beside R6 for its first half): both whole runs end
  SIGNOFF PASS with the release bars and the record met, the hand-off writes
  and reads back every view of both levels, and 48 of 49 targets pass. The
  hand-off's self-test failed as in R6, since its mend came after. Brought to
  ef688ee, the same clone ran ``make handoff-1100-selftest`` again on R7's
  layouts and hand-off, and it passed, every case failing as it must. The
  DRC draws place 52 of the tile's 256 windows (20.3% of its grid squares)
  and 582 of the top's (20.9% of the L's squares), and the rest is unchecked.
  Excerpts of R7's reports are ``runs/excerpts/release_1_4_*.txt``.

No single clean run at one commit passes every target: R7 misses the hand-off
self-test, mended in ef688ee, whose only change is that self-test's two
sessions.

Releases 1.0 to 1.3
===================

The grade changed a few shared scripts: the floorplans place pins from a table
where one is given, the synthesis scripts take further constraint folders, and
the routed targets go by the level's top module. Each change leaves the
releases' inputs as they were. Run L6 built releases 1.0 to 1.3 from a clean
clone of c860660 (``make tile-final`` through ``eco3-final``), and every DEF is
R5's byte for byte: 003d234f (tile), bed25295 (top 1.0), 4cd6fa16 (1.1),
2d6c5b94 (tile 1.2), 3df2c34a (top 1.2) and 93721736 (top 1.3). The hand-off
scripts that the grade extended were not run again for the releases.

Release 1.3 against the grade
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R5)
     - 1.1 GHz grade (G5)
   * - Setup, tile / top (sign-off, SS)
     - +52.9 / +11.2 ps at 1,000 ps
     - +39.0 / +14.2 ps at 909 ps
   * - Hold, tile / top (sign-off, FF)
     - +10.0 / +7.2 ps
     - +11.0 / +3.4 ps
   * - Flat setup / hold, both levels
     - +10.9 / +7.0 ps
     - +10.1 / +3.8 ps
   * - Clock insertion, tile / top (mean at SS)
     - 242.4 / 640.7 ps
     - 231.6 / 689.4 ps
   * - Clock skew, tile / top (sign-off)
     - 20.3 / 58.1 ps
     - 19.1 / 51.2 ps
   * - SLVT share, tile / top
     - 0% / 0%
     - 2.3% / 7.8%
   * - Cells synthesized, tile / top
     - 25,060 / 15,126
     - 25,406 / 15,294
   * - Cells placed, tile / top
     - 29,715 / 30,005
     - 30,679 / 32,555
   * - Utilization, tile / top
     - 54.5% / 69.9%
     - 54.7% / 70.0%
   * - Hold buffers, tile / top
     - 1,490 / 1,721
     - 1,638 / 3,666
   * - Spares, tile / top
     - 361 / 616
     - as release 1.2's plan; top 662 (islands at 46 µm for each kind)
   * - Power, tile / top (workload)
     - 89.6 / 739.8 mW
     - 98.8 / 814.7 mW
   * - Static IR drop, tile / top / sum
     - 0.47% / 1.71% / 2.18%
     - 0.42% / 1.89% / 2.30%
   * - Wire length, tile / top
     - 272,280 / 1,406,115 µm
     - 274,829 / 1,369,957 µm
   * - Run time
     - ``make signoff`` 3,863 s (R5)
     - ``make signoff-1100`` 4,999 s (R6) and 5,247 s (R7), each beside other work

Power by group
==============

Sign-off's power check at the testbench's workload (TT), from the runs'
report.json (``make grade-power-groups``). The first four groups add up to the
total, and leakage is part of them. At the top the macros are the eight tiles,
each at its own run's power.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Tile 1.3
     - Tile 1.1 GHz
     - Top 1.3
     - Top 1.1 GHz
   * - Clock network
     - 2.37
     - 2.85
     - 4.34
     - 4.63
   * - Registers
     - 7.16
     - 8.07
     - 8.09
     - 9.02
   * - Combinational logic
     - 5.77
     - 6.25
     - 10.42
     - 10.98
   * - Macros
     - 74.31
     - 81.59
     - 716.90
     - 790.10
   * - Leakage
     - 1.30
     - 1.30
     - 0.01
     - 0.04
   * - Total
     - 89.61
     - 98.76
     - 739.75
     - 814.73

The grade's tile draws 10.2% more than release 1.3's. 7.3 mW of the 9.2 mW is
the SRAMs', whose power follows the clock (9.8% more). The clock network draws
20% more (2.37 to 2.85 mW), the registers 13% and the logic 8%. Leakage is the
same at the tile within 0.01 mW and grows from 0.015 to 0.038 mW at the top,
which holds more SLVT cells.

Pictures
========

``doc/images/tile_1100mhz.png`` and ``doc/images/cluster_1100mhz.png`` show
both routed levels of G5 (``make grade-pictures``).

Not checked
===========

* DRC runs on a sample of windows at each level: 52 of the tile's 256 and
  582 of the top's placed windows, about a fifth of each die's grid squares
  (``make grade-drc-windows``); no further draw was made for the grade.
* ``make signoff`` (release 1.3) was not run again after the hand-off scripts
  were extended for the grade; ``make -n handoff`` prints the same commands.
* CI was not run after the grade's early check joined the tile's function
  lane.
* Where the top's extra hold buffers stand was not analysed by stage.
* The latencies of the trials were read at the clock stage by a session that
  is not kept.
