=================================
Release 1.5: reset gating at pins
=================================

Release 1.5 mends two faults of the top's reset handling (DR-43, DR-44) in
``eco/rtl4.patch``, with ID version 0x04. ``op_ready`` and ``res_valid`` were
gated by the raw ``rst_n`` alone, while the router and the collector take
their reset at the fourth ``clk`` edge after the assertion, so a pulse that
spans fewer than four edges reopened both pins on the units' old state. An
APB access that ``rst_n`` hit in its last ``pclk`` cycle ended without
``apb_pslverr``, since the slave's response register had loaded the edge
before. Each pin is now also gated by the synchronized resets, and the APB
response is forced to an error with read data 0 while the APB side's copy of
the core reset is low. The tile is not changed.

Bench
=====

``eco/bench4.patch`` adds the cases inside the runs ``reset_core`` and
``reset_apb``, since the bench keeps twelve runs: ``rst_n`` pulses over 0 to
4 rising edges with a DRAIN of tile 0 offered from the first cycle after the
release, the same pulses with a result beat waiting on the port, ``rst_n``
half-way through the last ``pclk`` cycle of a write of 0 to CONTROL and of a
read of ID, and a ``presetn`` pulse within a read's last cycle. On the
mended RTL all twelve runs pass at 1.0 ns and 0.909 ns. On release 1.3's RTL
with the new bench, ``reset_core`` ends with 30 failures (``op_ready high at
the release`` for pulses over 0 to 3 edges, ``DRAIN ...: 0 of 256 beats``
for 0 to 2) and ``reset_apb`` with the missing ``pslverr`` on both accesses.
``make bench4-selftest`` builds 14 faulty copies, each taking back one term
of the gates or breaking the bench's own checks, and every one ends BENCH FAIL
with its messages (684 s).

Layout G6
=========

The top was laid out anew by the grade's stages from the patched RTL
(``make grade-cluster-final``). The tile's synthesis came out the same, so
its layout is release 1.4's, byte for byte (DEF f809933a). The top's DEF is
b0ef6fc8.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own extraction)
     - Worst setup, SS
     - Worst hold
   * - placement
     - −119.1 ps
     - +47.8 ps
   * - clock
     - −8.2 ps
     - +10.5 ps
   * - route
     - −24.9 ps (port paths)
     - +2.6 ps
   * - routed repair (eco)
     - +2.7 ps
     - +7.2 ps
   * - spacing, on the coupled extraction after repair
     - +12.1 ps
     - +7.5 ps
   * - spares, slew round
     - +3.0 ps
     - +7.1 ps

The slew round repaired two nets (339.8 ps at ``hold20971/A`` against
320 ps) with one cell. The repair took many more SLVT cells than in G5:
7,306 of the top's 34,245 cells (21.3%, G5 7.8%), most of them inverter pairs
of ``repair_timing`` and slew buffers, and 4,430 hold buffers (G5 3,666).
The sign-off reads the top's own leakage at TT as 0.104 mW.

Sign-off
========

Whole sign-off runs on G6 with ``--record`` (commit 363afd8 holds the record):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - IR
   * - ``tile_1100mhz`` (909 ps)
     - PASS, 28 checks
     - +39.0 ps
     - +11.0 ps
     - 98.8 mW
     - 0.42%
   * - ``tile_1000mhz`` (1,000 ps)
     - PASS, 28 checks
     - +101.0 ps
     - +11.0 ps
     - 89.9 mW
     - 0.38%
   * - ``cluster_1100mhz`` (909 ps)
     - PASS, 29 checks
     - +12.3 ps
     - +7.5 ps
     - 815.1 mW
     - 1.89%
   * - ``cluster_1000mhz`` (1,000 ps)
     - PASS, 29 checks
     - +103.3 ps
     - +7.5 ps
     - 742.3 mW
     - 1.89%

The first whole run of ``cluster_1000mhz`` counted each tile with the 98.76 mW
of the 909 ps tile run, the only one under ``build/signoff`` then, and read
812.9 mW. Each top configuration now names its tile run at the same clock
(``report`` under its ``[[macro]]``), and a run of the power and levels checks
read 742.3 mW, which the record holds. The reset ports meet their bound to
the synchronizers by 103.0 ps at 909 ps (G5 67.1 ps), with the top's mean
clock arrival at 654.6 ps at SS (G5 689.4 ps). The mutant check leaves one
survivor at the top, ``u_mbist.tile_done[1]`` inverted, as before.

Own checks
==========

On G6 with their self-tests: flat timing of both levels at 909 ps (setup
+9.1 ps, hold +7.5 ps) and at 1,000 ps (setup +100.1 ps, hold +7.5 ps),
capture hold (+7.5 ps, crossings +33.9 ps), the IR sum (2.30% on VDD), clock
figures, scan chains and shift (52 chains, longest 1,570), the march with
faults and the reset check on the routed netlists, the floorplan and routed
targets (macro input slack 264.9 ps), the spares' reach (tile 26.5 µm to a
spare and 51.1 µm to each kind, top 28.7 and 55.7 µm), pins, the 909 ps
bounds in every mode, equivalence of both routed netlists with the RTL, the
SLVT share, the DRC windows (52 of the tile's 256 grid squares, 581 of the
top's 2,790) and the hand-off with its read-back.

``make grade-edge-skew`` fails at SS:

::

   SS: top registers: 6220, mean 654.7 ps, from 627.4 to 687.2 ps
   SS: g_tile[4].u_tile      453.8      231.6    685.4    654.7       +30.7
   SS: g_tile[5].u_tile      457.8      231.6    689.5    654.7       +34.7
   SS: result fail, 2 faults
   FF: result pass

The top's registers see the clock 35 ps earlier than in G5, while the tiles'
pins moved less, so six tiles stand 24 to 35 ps after the top's registers.
Every path across the edges of tiles 4 and 5 keeps over 230 ps of setup at SS
and over 32 ps of hold at FF, read in a timing session on the top run's
netlist and parasitics with the tile's views. A trial on G6's sign-off
parasitics (a timing session, not kept) raised the clock buffers of the two
tiles' pins: their leaf buffers to ``BUFx12f`` brought them 6 to 7 ps earlier,
to about +24 and +29 ps, and the buffer they share above, which also clocks
about 400 of the top's registers, 16 ps earlier. A trial stage that raised
the shared buffer stopped on its own guard, which found those registers. No
change was made, and the miss stands in ``signoff/pending``.

Release run
===========

R8 ran ``make signoff`` from a clean clone of 27e1b81 with an empty home, in
5,852 s, beside a local CI run for its first half. It rebuilt both levels from
the RTL to G6's DEFs, byte for byte (tile f809933a, top b0ef6fc8). The four
whole sign-off runs end SIGNOFF PASS with the release bars and the record
check met (17 and 21 figures): ``tile_1100mhz`` and ``tile_1000mhz`` with 28
checks, ``cluster_1100mhz`` and ``cluster_1000mhz`` with 29, at the figures
above. 52 of 53 targets pass, among them every own check with its self-test,
``bench4-selftest``, flat timing at both clocks, the DRC windows, and the
hand-off, which writes and reads back every view of both levels. The one
failure is ``grade-edge-skew``, as in G6. Excerpts of R8's reports are
``runs/excerpts/release_1_5_*.txt``.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (G5)
     - Release 1.5 (G6)
   * - Setup, top, 909 ps / 1,000 ps
     - +14.2 ps / not run
     - +12.3 / +103.3 ps
   * - Hold, top (FF)
     - +3.4 ps
     - +7.5 ps
   * - Flat setup / hold, 909 ps
     - +10.1 / +3.8 ps
     - +9.1 / +7.5 ps
   * - Top mean clock arrival (SS), reset bound
     - 689.4 ps, +67.1 ps
     - 654.6 ps, +103.0 ps
   * - Skew across tile edges (SS)
     - −18.3 to +16.2 ps
     - −14.2 to +34.7 ps
   * - SLVT share, top / hold buffers, top
     - 7.8% / 3,666
     - 21.3% / 4,430
   * - Cells synthesized, top / cell area
     - 15,294 / 5,169 µm²
     - 15,208 / 4,992 µm²
   * - Power, top, 909 ps
     - 814.7 mW
     - 815.1 mW

Not checked
===========

* The bench drives each short pulse at one phase of the clock, and accepts
  ``op_ready`` at the 7th or the 8th edge after the release.
* A ``presetn`` pulse that spans no ``pclk`` edge, during an access that the
  master goes on holding, lets the slave take the access again once out of
  reset, so a write there can take effect twice. The bench's master sees
  ``presetn`` only at ``pclk`` edges, and the case is not checked.
* The own checks other than flat timing run at 909 ps only. The views handed
  over carry the 909 ps mode files.
* Where the top's extra hold buffers and SLVT cells stand was not analysed.
