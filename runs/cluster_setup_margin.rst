Cluster: what limits the setup margin (C22)
=============================================

The routed top of run C22 (commit ab4a271) closes setup at +19.0 ps at SS in
the whole sign-off run ``cluster-full6``. Its worst path starts at the last
stage of the ``presetn`` synchronizer in the ``clk`` domain
(``u_core_apb_reset_sync.stage[2]``) and ends at the register block's read
data (``u_regs.read_data[25]``). The synchronizer stands beside the
``presetn`` pin in the south margin and the register block at the hub corner,
as the floorplan places them. The stage's output is the synchronous clear
``handshake_n`` of 36 flops of the register block (32 ``read_data``, two
``state``, ``acknowledge`` and ``error``). It leaves the flop through one
buffer and an inverter, is spread by an inverter of fanout 16 and reaches
the D pin after 14 cell stages, three of which are hold buffers.

The figures below were read from one OpenROAD session at SS on sign-off's
layout and extraction (``layout/final.odb`` and ``parasitics/SS.spef`` of
``cluster-full6``), with the SS libraries and the tile's SS view that
sign-off's timing script reads, and with ``constraints/cluster/func.sdc``.
The session was a script that is not kept in the project, run as ``openroad
-no_splash -no_init -threads 4 -exit``, and it reproduces the sign-off slack
(+19.0 ps). The worst path of each of the
3,000 worst endpoints was taken and grouped by start and end register bank.
The worst path of each group was reported with its input pins, so that wire
delay is apart from cell delay. The session then set every derate to 1.0 and
reported the same paths again, and the difference is the OCV share.

Shares
------

Times are in ps at SS, derated as sign-off times them. Skew is the launch
latency less the capture latency, so a positive skew costs margin.

.. list-table::
   :header-rows: 1

   * - Group (start to end)
     - Slack
     - Clock to Q
     - Cells
     - Wires
     - Launch, capture latency
     - Skew
     - Uncertainty, CRPR
     - Setup
     - OCV share
   * - ``u_core_apb_reset_sync.stage`` to ``u_regs.read_data``
     - +19.0
     - 139.7
     - 497.0
     - 233.7
     - 671.6, 586.3
     - +85.3
     - 30, −23.2
     - 18.5
     - 87.6
   * - ``res_ready`` (400 ps input budget) to ``u_collector.output_beat``
     - +49.5
     - (port)
     - 366.6
     - 34.5
     - 675.3 (reference pin), 587.4
     - +87.9
     - 30, 0
     - 31.6
     - 82.2
   * - tile ``res_data`` to ``u_collector.g_column.u_head.land_data``
     - +58.5
     - 423.8 (tile view)
     - 511.6
     - 83.6
     - 455.0, 581.7
     - −126.7
     - 30, −30.6
     - 49.9
     - 78.6
   * - ``u_apb_slave.address`` to ``u_regs.access_address`` (1,000 ps bound)
     - +72.8
     - 96.1
     - 645.8
     - 148.8
     - not counted
     - not counted
     - not counted
     - 36.5
     - 42.4
   * - tile ``res_valid`` to ``u_collector.g_column.u_head.land_valid``
     - +81.9
     - not split
     - not split
     - not split
     - not split
     - not split
     - not split
     - not split
     - 85.0

From the worst path's report (sign-off's own ``setup.rpt`` shows the same
times):

::

   0.0347    0.0075    0.6716 ^ u_core_apb_reset_sync.stage[2]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
   0.1125    0.1397    0.8113 ^ u_core_apb_reset_sync.stage[2]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
   0.0264    0.0010    1.5863 ^ u_regs.read_data[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0300    1.5563   clock uncertainty
   0.0232    1.5795   clock reconvergence pessimism
                                        0.0190   slack (MET)

What limits the margin
----------------------

On the worst path the clock costs 92.1 ps net (85.3 ps skew and 30 ps
uncertainty, less 23.2 ps of pessimism removal), wires 233.7 ps and cells
636.7 ps with the clock to Q. The launch clock reaches the synchronizer
through eight single-fanout buffers of the tree (``clkbuf_9_1_0_clk`` to
``clkbuf_16_1__f_clk``, about 200 ps), while the register block's leaf is
reached three levels earlier. The OCV derate alone takes 87.6 ps, more than
four times the slack. The ``res_ready`` group has the same 88 ps skew,
because its budget counts from the tree's mean arrival.

If margin were needed, the first step would be a move in the clock tree that
clocks the ``u_core_apb_reset_sync`` flops from a leaf without the extra
levels, because the 85 ps of launch lateness is the largest single item that
no RTL change is needed for. The hold of paths through ``stage[2]`` is
+300.4 ps at SS, so an earlier launch by that much looks safe there, but the
hold at FF was not timed. The second step would be to place a copy of the
last stage near the register block, or the synchronizer itself. The
``presetn`` bound to the clear pins shows +401.4 ps in the same session, but
a moved flop's clear wire was not timed.

Not measured
------------

The FF corner and the mbist and shift modes were not timed. The distance between
start and end, and the placement of each stage, were not read (the
instance-location dump did not match the escaped names). The fifth group was
not broken into shares, and the clock terms of the crossing group (a
``set_max_delay`` bound with no clock latency) were not counted. No changed
layout was timed, so every gain named above is an estimate from the report.
