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
