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
