===========
Release 1.3
===========

Release 1.3 puts the MBIST controller on the router's synchronized
``mbist_mode``, makes a start with no run in progress clear done, and reads
ID version 0x03 (the specification's section Release 1.3). The RTL change is
``eco/rtl3.patch`` and its bench cases ``eco/bench3.patch``. The layout is a
metal-only change of release 1.2's routed top on its spare cells: ``make
eco3-final`` maps the change onto spares by ``flow/eco3/patch.py`` and routes
only the change's nets with every other net held (``flow/cluster/eco3*.tcl``).
The tile is release 1.2's.

Trial runs
==========

The stage was worked out in trial runs E1 to E3 on release 1.2's routed top
(layout S14, rebuilt byte for byte at the start, DEF 3df2c34a…). A run of the
stage takes about two and a half minutes, most of it the mapping's proofs.

* E1 mapped the change by random-pattern signatures alone: the three
  controller inputs onto the synchronized net through one spare ``BUFx4``,
  done through a NAND2 and an OA22, and ``read_data[8]`` through a NOR2 and an
  OR2, five spares and 18 nets routed. The flow read +19.2 ps of setup and a
  partial sign-off run (``--only timing,frozen``) +8.2 ps at SS and +7.2 ps of
  hold at FF, with the frozen check passing. Three checks then failed on it.
  The equivalence check ended unequal at ``apb_prdata[8]`` (suspect
  ``spare_3_26``), the march on the routed netlist read ``TILE_STATE n reads
  00000304 … expected 204`` for all eight tiles, and the spares' reach with
  the taken spares out found 877 cells without an OA22 within 60 µm (99.9 µm
  at the farthest). The review of the plan found the same faults (DR-33 and
  DR-35): the select term was bit 9 of the register read, which a second set
  of patterns showed in 1 of 65,536 patterns, and the OA22 taken was the only
  one near the controller.
* E2: every candidate is now proved by a SAT miter of its cone and the
  synthesis's cone, and each counterexample is simulated to refute the other
  candidates; spares whose taking breaks the 30 µm and 60 µm reach are passed
  over. Done took two NAND2 and an inverter, and ``read_data[8]`` an AO22 on
  two existing nets. The 15 changed registers proved equal, but the AO22,
  whose first pair loads the old next state twice, took the flow's setup to
  +11.4 ps on ``read_data[8]``.
* E3: the joining gate is chosen by the delay that it adds, an OR2 or AND2
  first. ``read_data[8]`` takes a NOR2 of two existing nets (the prover
  refuted two candidates before the third) and an OR2, six spares in all. The
  flow reads +22.6 ps, a partial sign-off run +11.2 ps of setup and +7.2 ps of
  hold, and 19 nets are routed (17 of the plan, 2 held nets released over a
  taken spare's pins). E3 is the layout of the release. The stage run again
  into another folder gave the same DEF byte for byte (93721736…).

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Nets routed
     - Setup, flow
     - Setup, sign-off
     - Result
   * - E1
     - 5 (OA22 for done)
     - 18
     - +19.2 ps
     - +8.2 ps
     - bit 8 wrong, OA22 reach broken
   * - E2
     - 5 (AO22 for ID)
     - 17
     - +11.4 ps
     -
     - slower ID path
   * - E3
     - 6
     - 19
     - +22.6 ps
     - +11.2 ps
     - release layout

The mapping of E3 takes ``spare_3_23`` (``BUFx4``) 27.5 µm from the
synchronizer's inverter, which drives 222.4 µm to the three controller
inputs down the column channel between tiles 4 and 5, 183 µm of it on M5;
``spare_4_9`` and ``spare_4_2`` (``NAND2x1``) and ``spare_4_0`` (``INVx2``)
for done; and ``spare_3_22`` (``NOR2x1``) and ``spare_3_26`` (``OR2x2``) for
``read_data[8]`` (``build/cluster_eco3/eco3.patch.rpt``). Its worst setup
path at sign-off is ``read_data[8]`` through the OR2, +11.2 ps against
release 1.2's worst of +17.0 ps on ``read_data[25]``.

Whole sign-off of E3 (E4)
=========================

E3's top went through the whole sign-off with ``--record``, on the tile's
whole run of the same build (``SIGNOFF PASS tile_eco2: 30 passed``, release
1.2's tile): ``SIGNOFF PASS cluster_eco3: 30 passed``, with frozen (11 items,
V7 to M9 among them), goals (0 cells added, removed, moved or resized, 19 nets
rerouted, at most 33), equiv, rtl, gatesim, DRC, LVS, levels and record. The
top's figures went into ``runs/signoff.csv``. The own checks of release 1.3
then passed on E3 with their self-tests in the work tree, among them the
proof against the synthesis (``make eco3-equiv``: 6,289 registers paired),
the proof between the releases (``make eco3-diff``: 15 points, exactly the
list), the march on the routed netlist and the reach with the taken spares
out.

Release run R5
==============

Release 1.3 is commit 1be4def. Run R5 is one ``make signoff`` from a clean
clone of it, in 3,863 s (64 minutes), beside a CI run of commit e5c76a9: 50 of
50 targets pass (excerpts in ``runs/excerpts/release_1_3_*.txt``).

.. code-block:: text

   SIGNOFF PASS tile_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s
   6289 registers paired, 14 of them under a new name; unpaired: none of the golden's, the candidate's 47 spare flops
   NOT-EQUIVALENT (exit 1): 15 points differ, exactly those of flow/eco3/changed_points.txt
   func SS: setup worst slack 10.9 ps, total negative slack 0.0 ps, 0 endpoints negative
   func FF: hold worst slack 7.0 ps, total negative slack 0.0 ps, 0 endpoints negative
   cluster_eco3: 582 placed windows take 15 of the change's 33 squares

The lock check has nothing to compare in a clone that stands apart from the
project's locked limits, and passed in E4 from the work tree. Both runs
match their records. The layouts that R5 built are byte-identical to E3's
and to the earlier releases' records, by the SHA-256 sums of their DEFs:
release 1.3's top (93721736…), release 1.2's tile (2d6c5b94…) and top
(3df2c34a…), release 1.1's top (4cd6fa16…), release 1.0's tile (003d234f…)
and top (bed25295…). The hand-off's tile views are those of release 1.2's
hand-off of the same build, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R4)
     - Release 1.3 (R5)
   * - Setup slack at SS, every mode, tile and top
     - +52.9 ps, +17.0 ps
     - +52.9 ps, +11.2 ps
   * - Hold slack at FF, every mode, tile and top
     - +10.0 ps, +7.2 ps
     - +10.0 ps, +7.2 ps
   * - Flat timing, setup at SS and hold at FF
     - +16.8 ps, +7.0 ps
     - +10.9 ps, +7.0 ps
   * - Capture hold at FF, crossing paths
     - +7.6 ps, +74.6 ps
     - +7.6 ps, +74.6 ps
   * - Spares of the top, taken and free
     - 0 and 616
     - 6 and 610
   * - Spare reach of the top, any spare and each kind
     - 26.7 µm, 55.9 µm
     - 26.7 µm, 55.9 µm (taken spares out)
   * - Nets rerouted, layers changed
     - 345 nets, base layers and M1 to M7
     - 19 nets, M1 to M7 and V1 to V6 only; V7 to M9 and base layers
       unchanged
   * - Cells added, removed, moved, resized
     - 724, 3, 0, 0
     - 0, 0, 0, 0
   * - Power at the workload, top with tiles
     - 739.8 mW
     - 739.8 mW
   * - IR drop, top and with the tile (VDD)
     - 1.71%, 2.18%
     - 1.71%, 2.18%
   * - DRC windows on the change
     - 582 placed windows, spares of 53 of 90 islands
     - the same 582, 15 of the change's 33 grid squares; with a second draw
       21 of 33
   * - ID version
     - 0x02
     - 0x03

The top lost 5.8 ps of setup on ``read_data[8]``, whose next state passes
the change's OR2. The other figures hold, since no cell moved and only 19
nets changed.

What was not run or not met: one more DRC draw of the top (seed 2, clean)
brings the change's squares in a drawn window to 21 of 33, and 12, most of
them on the span, are unchecked (``runs/drc_draws.rst``); no bench case
drives ``mbist_mode`` for a pulse shorter than its minimum times (DR-34);
the span's route is not held to a layer, and its delay is derived on the M5
that the router took (DR-36). Release 1.2's DR-22 case, in its own bench,
still asserts release 1.2's behaviour and passes on release 1.2's RTL
(``make eco2-function`` in CI); release 1.3's bench replaces that
expectation with done read 0 after a refused start.
