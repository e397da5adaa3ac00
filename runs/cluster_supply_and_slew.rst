Cluster: the tiles' current, the bumps and sign-off's extraction (C20 to C22)
==============================================================================

Run C19 (sign-off run ``cluster-full4``) left two misses: 2 pins over the slew
limit at SS and an IR drop of 3.59% on VDD and 3.53% on VSS against 2.0%.
Both were traced to how sign-off models the layout, and both were met by
changes to the layout that the models then read.

Where the drop lay
------------------

The sign-off run's IR script (``ir/VDD.tcl`` of ``cluster-full4``) was run
again in OpenROAD with ``write_pg_spice`` in place of the analysis, and the
grid netlist was read. Each tile is one node, joined by 1 mΩ to the middle of
each of its 37 M6 supply straps. So each tile's 128 mA enters the grid on the
tile's vertical centre line, and its M6 straps (0.288 µm wide, 1.32 Ω/µm)
carry it there from the nearest crossing with a top M7 strap. In C19 the
regular M7 straps lay 2.8 µm (T0, T3, T6) and 4.1 µm (T2, T5) from that line
for VDD, and 3.8 µm and 5.9 µm for VSS. The tiles of column 1, where both
supplies had a strap within 0.65 µm of the line, dropped 10.3 mV on VSS; the
others 22.7 to 24.7 mV. Cells in the channels dropped at most 11.4 mV.

Grid experiments on C19's layout
--------------------------------

Each experiment rebuilt the grid on the sign-off run's layout
(``layout/final.odb`` of ``cluster-full4``) with pdngen in OpenROAD, as the
floorplan builds it but for the changes named, and ran the sign-off run's own
IR script on it with the sources moved to the new bump sites. The scripts were
scratch copies and are not kept; the figures are the worst tile drop, which
was the worst drop in every case.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Mesh (each supply)
     - M7 straps on the tiles' centre lines
     - Sources
     - VDD
     - VSS
   * - E0
     - 2 µm every 9 µm (as built)
     - no
     - one point a bump
     - 3.59%
     - 3.53%
   * - E2
     - 2 µm every 9 µm
     - yes
     - one point a bump
     - 2.78%
     - 2.68%
   * - E3
     - 2 µm every 6.43 µm
     - yes
     - one point a bump
     - 2.23%
     - 2.20%
   * - E4
     - 2 µm every 6.43 µm
     - yes
     - nine crossings of a bump's supply within 6.43 µm (a square pad)
     - 1.57%
     - 1.40%
   * - E5
     - 2 µm every 6.43 µm
     - yes
     - five crossings, those inside a round 16 µm pad
     - 1.71%
     - 1.58%

E0 gives the sign-off run's figures exactly, so the rebuilt grid and the
script stand for the flow's grid. The centre straps and the denser mesh
(each supply every seventh of the bump pitch, the densest at which both
supplies' bumps stay on their straps, since M8 and M9 straps may be 2 µm wide
and must stand 1 µm apart) are layout; they leave 2.23% with one source point
of 2 µm a bump. The rest is the bump: M9 is thin, and a bump feeds every strap
of its supply under its pad. The flow now takes each bump as a round pad of
16 µm on its site, which covers its own crossing and the four of its supply
next to it, and the integration notes ask the die for pads of at least that
size. Moving the bump grid as a whole was worked out too: the best offset
would bring the farthest tile centre line from 20.9 µm to 17.6 µm of its
nearest bump column, for about 1 mV, and was left.

Slew over the tiles
-------------------

The two C19 pins over the limit (``g_tile[3].u_tile/op_data[223]`` and
``load_slew17272/A``, one net, ``net32590``) read 355.1 ps in sign-off and
258.5 ps in the flow, on the same wires: read into the flow's timer, sign-off's
parasitics file gives 355.1 ps, and the flow's own extraction 258.5 ps, with or
without ``-for_timing``. Sign-off's extraction makes each straight piece of
wire one resistor with its ground and coupling load at its ends. The net's M7
run over T3 is one piece of 2,013.9 Ω, and 38.3 fF of coupling to two
neighbours that run beside it (``_07821_``, ``_08044_``) sits at its far end.
The flow's extraction spreads that load along the wire.

The flow therefore has a second ECO round on sign-off's kind of extraction
(``cluster-spacing``): OpenROAD extracts the first round's layout with the
rules file and the platform's via resistances (on C19: 440,051 pieces and
729,015 couplings, as in sign-off), the flow reads that file, and nets within
15% of the limit get a rule that keeps a free track beside them on M7 and are
routed again. On C19's layout (a trial, not kept) it took 25 nets, and the
worst slew on the new layout's extraction went from 355.1 ps to 271.9 ps.

Runs C20 and C21
----------------

C20 is C19's flow with the centre straps and the denser mesh, and the second
round for slew only (98 nets given free tracks); C21 (commit 47d57bc) adds the
setup repair to the second round. The sign-off partial run ``try-c20`` on C20:

.. list-table::
   :header-rows: 1

   * - Check
     - C19 (``cluster-full4``)
     - C20 (``try-c20``)
   * - IR drop, VDD / VSS
     - 3.59% / 3.53% (one point a bump)
     - 1.71% / 1.40% (16 µm pads)
   * - Slew at SS
     - 2 pins over, worst 0.355 ns
     - none over
   * - Setup at SS
     - +18.2 ps
     - −30.4 ps
   * - Hold at FF
     - +7.0 ps
     - +1.7 ps

C20's setup miss was on the synchronized APB reset into ``u_regs.read_data[10]``
and ``[25]``: two long wires on the path and three hold buffers at its end.
The first round's own extraction read +43.7 ps there; the flow's timer on the
coupled extraction read −30.4 ps, as sign-off did. The second round now
repairs setup on that extraction with 10 ps in hand: in C21 it resized five
cells and took the coupled setup slack from −30.5 ps to +20.4 ps.

A session that reads the constraints before the extraction gives ports budgets
that follow the tree as it stood without wires: C19's ECO layout, opened alone,
read −8.8 ps of hold at ``scan_in[11]``, and +6.0 ps once the constraints were
read again on the extracted wires, as in the ECO round. The second round reads
them again after each extraction.

The whole run ``cluster-full5`` on run C21 (recorded in ``runs/signoff.csv``)
ends::

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=739.67 setup_slack_ns=0.01899 hold_slack_ns=0.001668 ...
    PASS  ir           2 of 2 items passed (VDD 1.7141%, VSS 1.3954%)
    PASS  drc          3 of 3 items passed (the deck ran on 627 of the die's 3132 windows)

The project's own checks on C21 pass (``runs/excerpts``): flat timing of both
levels (setup +18.9 ps at SS, hold +1.7 ps at FF), the capture hold check
(+1.7 ps at FF, +74.3 ps on the crossing paths), the shift of all 52 chains,
the march on the routed netlists with the injected faults reported for their
macros, and the IR sum (2.18% on VDD, 1.84% on VSS, against 3%).

Rebuilding C21
--------------

After a comment in the top's settings changed, C21 was built again from
commit 47d57bc's files with ``make cluster-final THREADS=8``: the final DEF and
netlist came out byte for byte the same, and the GDS the same in every record
but the dates of its library and cells.

Run C22
-------

C21 met hold by 1.7 ps at FF, in sign-off and in flat timing (collector head
registers of column 1), where the first round's extraction read +7.5 ps. The
second round now also repairs hold on the coupled extraction at the ends under
5 ps, and only there: a plain hold repair to 5 ps put in 689 buffers for the
one end under it, and the repair that leaves the other ends alone put in one.
Run C22 (commit ab4a271) reads +8.4 ps of hold and +19.0 ps of setup in the
sign-off partial run ``try-c22``, and its whole run ``cluster-full6`` ends::

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=739.67 setup_slack_ns=0.01899 hold_slack_ns=0.008406 ...
    PASS  ir           2 of 2 items passed (VDD 1.7141%, VSS 1.3954%)
    PASS  drc          3 of 3 items passed (the deck ran on 627 of the die's 3132 windows)

The project's own checks pass on C22 (``runs/excerpts``): flat timing (setup
+18.9 ps at SS, hold +8.4 ps at FF), capture hold (+8.4 ps at FF, +74.3 ps on
the crossing paths), the shift of all 52 chains, the march with the injected
faults reported, and the IR sum (2.18% on VDD, 1.84% on VSS, against 3%).
