Integration notes
=================

Vidalia-DPC is delivered as one hard macro, ``vidalia_dpc``, with its
timing views and constraints. Inside it the lane partition ``dpc_lane`` is
placed eight times. You integrate the top only. The lane views are part of
the hand-off so that flat timing can be repeated.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``vidalia_dpc.gds``, ``dpc_lane.gds``
   * - Abstract
     - ``vidalia_dpc.lef``, ``dpc_lane.lef``
   * - Timing
     - ``vidalia_dpc_{slow,typical,fast}.lib``, the same for ``dpc_lane``
   * - Netlist
     - ``vidalia_dpc.v``, ``dpc_lane.v``
   * - Parasitics
     - ``vidalia_dpc_{slow,fast}.spef``, ``dpc_lane_{slow,fast}.spef``
   * - Constraints
     - ``vidalia_dpc.func.sdc``, ``vidalia_dpc.shift.sdc``
   * - Skew schedule
     - ``skew_schedule.csv``

Clocks
------

``clk_core`` and ``clk_cfg`` must come from one PLL with their rising edges
aligned at the block's pins, within the 27 ps setup uncertainty. The block
times every path between them in one ``clk_core`` period and has no
synchronizer on them. ``clk_scan`` is used only in scan shift, with
``scan_mode`` at 1.

Port timing refers to the clock at the block's own port registers, not at
its clock pins. The interpolator's launch clock and the serializer's
capture clock must arrive with the same latency as the block's tree. The
measured mean latency of each release is given in the README's table of
results. If your clock tree cannot match it, the block's latency can be
moved within its 150 ps offset limit, which needs a new release.

Resets
------

Drive ``core_rst_n`` and ``cfg_rst_n`` from your reset controller with both
clocks running. Either reset may be asserted alone. Keep ``core_rst_n``
low for at least 8 ``clk_core`` cycles and ``cfg_rst_n`` for at least 4
``clk_cfg`` cycles. After a core reset the block comes up muted and with
every term at 0, and software must write the terms again before clearing
``CTRL.MUTE``. Table memories keep their contents through either reset,
but after power-up they hold random data and must be written.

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
