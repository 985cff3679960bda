Integration notes
=================

Vidalia-DPC is delivered as one hard macro, ``vidalia_dpc``, with its
timing views and constraints. Inside it the lane partition ``dpc_lane`` is
placed eight times. You integrate the top only. The lane views are part of
the hand-off so that flat timing can be repeated.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the final
layout of both levels, reads each one back and lists the files in a
manifest. The manifest of each release is committed as
``runs/handoff-COMMIT.txt``, with the size, the SHA-256 checksum and the
make target of every file.

From release 1.2 the top that is handed off is the one that the flow
builds from the RTL, with the ``ERROR`` register in it, and its views are
written by ``top-handoff``. In release 1.1 the top was the ECO top on the
1.0 layout (doc/eco.rst). An ECO top of a later ECO is handed off with
``make handoff HANDOFF_ECO=1``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Make target
   * - Layout, lanes merged
     - ``vidalia_dpc.gds``, ``dpc_lane.gds``
     - ``top-handoff``, ``lane-handoff``
   * - Abstract
     - ``vidalia_dpc.lef``, ``dpc_lane.lef``
     - ``top-handoff``, ``lane-handoff``
   * - Timing
     - ``vidalia_dpc_{slow,typical,fast}.lib``, ``dpc_lane_{slow,typical,fast}.lib``
     - ``top-handoff``, ``handoff-lane-views``
   * - Netlist, without fill and tap cells
     - ``vidalia_dpc.v``, ``dpc_lane.v``
     - ``top-handoff``, ``lane-handoff``
   * - Parasitics
     - ``vidalia_dpc_{slow,fast}.spef``, ``dpc_lane_{slow,fast}.spef``
     - ``top-handoff``, ``lane-handoff``
   * - Constraints
     - ``vidalia_dpc_{slow,typical,fast}.{func,shift}.sdc``
     - ``handoff-sdc``
   * - Skew schedule
     - ``skew_schedule.csv``, ``skew_schedule.rst``
     - ``handoff-schedule``
   * - Clock latency at the port registers
     - ``port_latency.csv``, ``port_latency.rst``
     - ``handoff-latency``
   * - Scan chains: length, polarity and order of each chain
     - ``scan_chains.txt``
     - ``top-scan``

The platform has one extraction rule set, so the slow and fast SPEF files
hold the same parasitics, and the corners differ in their cells only. The
table memory (``fakeram_256x128``) has a typical timing view and an
abstract layout only. Its cells in the GDS are empty, and every figure of
a path into or out of a memory is an estimate.

Before the manifest is written, ``make handoff`` reads every view back
and fails on any error or warning:

- both LEF abstracts and all six Liberty files in OpenROAD, with the
  pins of each timing view compared with its abstract and every supply
  pin of a view checked to be a ``pg_pin`` of the abstract's type,
- the top netlist linked against the kit, the memory and the lane's
  views, with eight lanes and eight memories and no fill or tap cell,
  and the lane netlist linked against the kit,
- both GDS files in KLayout: one top cell of the right name, an outline
  equal to the abstract's size, and eight merged lanes in the top.

The lane's timing views in the hand-off differ from the ones that the top
flow and sign-off read (``build/dpc_lane/views``) in their supply pins.
The lane's power grid brings its M6 straps out as the ports ``VDD``
and ``VSS``. OpenROAD's ``write_timing_model`` makes a Liberty pin of
every port of the database and never marks one as a ``pg_pin``, so its
Liberty writer prints both supplies as plain inputs of zero capacitance.
The top has no supply ports in its database, so its views have no supply
pins. ``make handoff-lane-views`` rewrites the lane's views for you:
``VDD`` and ``VSS`` become ``pg_pin`` groups (``primary_power`` and
``primary_ground``) with a ``voltage_map`` at the corner's nominal voltage
(0.63, 0.70 and 0.77 V), every signal pin names them as its related power
and ground pins, and the cell's ``area`` gets the semicolon that the
writer leaves out. The arcs, pin capacitances and library names are
unchanged. The top flow keeps the views as written, because the released
top must rebuild from them to the same layout. On the release 1.0 layout
a top-level timing run with either set gives the same slack at every
endpoint, including the 1,528 lane pins, in both modes at all three
corners.

Constraints
-----------

The constraints that sign-off reads give each port budget against the
mean clock arrival at the block's registers, through a helper of the
sign-off tool that your timer does not have. The hand-off constraints are
written from a timing session of the final layout instead, one file for
each mode and corner, with every port delay resolved to a number against
the clock at the port. A number can equal the registers' latency at one
corner only, so use the file of the corner that you time.

Each delay is the budget plus the clock latency of one reference register
near the mean (minus it at outputs), with the late arrival in ``-max``
and the early one in ``-min``. The header of each file names the register
and gives its arrivals. For the functional mode in the release 1.1 run
(commit 04c7a6b) they are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Early (ps)
     - Late (ps)
     - Mean over the top's registers (ps)
   * - SS
     - ``clk_core``
     - ``u_output_bank/dac_sel[332]``
     - 387.4
     - 451.7
     - 419.5 (1,003)
   * - SS
     - ``clk_cfg``
     - ``u_axi_slave/stage_data[17]``
     - 458.8
     - 523.5
     - 491.1 (219)
   * - TT
     - ``clk_core``
     - ``u_output_bank/dac_sel[189]``
     - 296.2
     - 343.9
     - 320.0
   * - TT
     - ``clk_cfg``
     - ``u_axi_slave/stage_data[42]``
     - 337.3
     - 383.8
     - 360.6
   * - FF
     - ``clk_core``
     - ``u_output_bank/dac_sel[271]``
     - 246.4
     - 284.5
     - 265.5
   * - FF
     - ``clk_cfg``
     - ``u_axi_slave/stage_data[11]``
     - 266.4
     - 302.3
     - 284.3

In scan shift, ``clk_scan`` refers to ``u_prefix/prev_code[0]`` at SS
(429.2 and 497.6 ps), ``u_prefix/sample[92]`` at TT (324.1 and 374.2 ps)
and ``u_output_bank/dac_sel[264]`` at FF (265.0 and 305.2 ps). The
release 1.0 figures are in the 1.0 hand-off's constraints files
(manifest ``runs/handoff-dac716d.txt``). The files set
every clock propagated, so they are meant for the routed block only.

``make handoff`` reads each file back in a new ``sta`` session that never
loads the sign-off helper, with the hand-off netlist, parasitics and lane
views, and compares the worst setup and hold slack of every data port
with those of the committed constraints. It fails on any difference over
1 ps. In the release 1.1 run (commit 04c7a6b), as in the release 1.0
run, every port of every mode and corner agreed within 0.001 ps
(``runs/handoff-readback-04c7a6b.txt``), and the output slacks equal sign-off's
(DAC setup 63.24 ps at SS, hold 38.31 ps at FF). An input delay given
against a reference register gets no credit for clock reconvergence
pessimism in OpenSTA, so the plain numbers lose nothing.

Clocks
------

``clk_core`` and ``clk_cfg`` must come from one PLL with their rising edges
aligned at the block's pins within 8 ps, the hold uncertainty with which the
paths between them are signed off. The block
times every path between them in one ``clk_core`` period and has no
synchronizer on them. ``clk_scan`` is used only in scan shift, with
``scan_mode`` at 1.

Port timing refers to the clock at the block's own registers, not at its
clock pins. The interpolator's launch clock and the serializer's capture
clock must arrive with the latency of the block's port registers, which
``make handoff`` measures flat for each release (``port_latency.rst``).
In the release 1.1 run (commit 04c7a6b) the late arrival of the rising
edge was as below. The sample and DAC banks are as in release 1.0; the
AXI banks moved by up to 1.4 ps with the ``ERROR`` register's cells:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Count
     - Mean SS (ps)
     - Spread SS (ps)
     - Mean FF (ps)
     - Spread FF (ps)
   * - Sample inputs
     - ``clk_core``
     - 129
     - 473.1
     - 466.1 to 480.9
     - 294.3
     - 287.7 to 301.2
   * - DAC outputs
     - ``clk_core``
     - 592
     - 443.9
     - 434.4 to 451.7
     - 284.3
     - 278.1 to 290.1
   * - AXI inputs
     - ``clk_cfg``
     - 209
     - 521.5
     - 518.0 to 528.1
     - 301.9
     - 298.8 to 306.6
   * - AXI outputs
     - ``clk_cfg``
     - 40
     - 521.4
     - 518.0 to 528.1
     - 301.3
     - 298.8 to 306.6

If your clock tree cannot match these, the block's latency can be moved
within its 150 ps offset limit, which needs a new release.

Skew schedule
-------------

The eight table memories are clocked 100 ps ahead of the balanced
``clk_core`` latency, so that their address, enable and data pins meet
hold without buffers and the read data gain the same time towards the
lanes. The schedule is a generated table, ``skew_schedule.rst``, with one
row for each memory clock pin (intended and achieved latency, offset, and
the worst setup and hold slack into the memory and out of it), one for
the balanced ``clk_core`` group and one for ``clk_cfg``, at SS and, for
information, at FF. The copy from the release run is in
doc/skew_schedule.rst. ``make handoff`` fails when a memory is missing or
a pin is more than 20 ps off its intent.

Scan
----

``scan_chains.txt`` in the hand-off gives each of the 32 chains with its
length in flops, its polarity from ``scan_in`` to ``scan_out`` and its
order, lane chains included. Release 1.1 adds the six ``ERROR`` flops to
chain 5, between the AXI slave's ``write_valid`` and ``read_resp[1]``
flops, so that chain grows from 766 to 772 flops and keeps its polarity
(not inverted). Every other chain is as in release 1.0.

Resets
------

Drive ``core_rst_n`` and ``cfg_rst_n`` from your reset controller with both
clocks running. Either reset may be asserted alone. Keep ``core_rst_n``
low for at least 8 ``clk_core`` cycles and ``cfg_rst_n`` for at least 4
``clk_cfg`` cycles. After a core reset the block comes up muted and with
every term at 0, and software must write the terms again before clearing
``CTRL.MUTE``. Table memories keep their contents through either reset,
apart from a row that a write interrupted by the reset targets, which must
be written again. After power-up they hold random data and must be written.

Bring-up
--------

1. Release both resets. ``STATUS.MUTED`` reads 1.
2. For every lane, write the table rows that your signal can address: four
   writes to ``STAGE0`` to ``STAGE3`` and one to ``TABLE``. Use the
   ``ALL`` bit where lanes share a row.
3. Write the terms through ``TERM``.
4. Clear ``CTRL.MUTE``. The first vector taken from ``smp_data`` is the one
   at the second ``clk_core`` edge after the write, and it leaves eight
   cycles later.

To change terms or tables in operation, set ``CTRL.MUTE``, wait for the
write response, write the new values, and clear ``CTRL.MUTE`` again. Term
and table writes wait by themselves until the block has drained.

Power
-----

The top's M8 and M9 straps carry the supply. Feed them at the bump
positions given in the specification. Each table memory is counted at
3.5 mW in the block's own power and drop analysis.
