Placement of both levels
========================

Both levels were placed at 888.9 ps with scan flops, clock gates, 5% OCV
and 27 ps setup uncertainty in, and ideal clocks. The goal was a setup
WNS no worse than -44 ps at the slow corner. The lane placed with
+67.6 ps (``build/dpc_lane/reports/3_place.rpt``) and the top with
-10.9 ps on the routed lane's views
(``build/vidalia_dpc/reports/3_place_stages.txt``, after each datapath bank
got its own clock gate). The lanes and the memories stand in their final
positions. The lane's routed picture is ``dpc_lane.png`` and the top's
placement picture is ``vidalia_dpc-placed.png`` (``make top-picture``).

.. image:: vidalia_dpc-placed.png

Worst setup slack by stage, lane
--------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Slack ps
   * - L1 to L2
     - 183.6
   * - L2 to L3
     - 197.5
   * - L3 to L4
     - 260.0
   * - L4 to L5
     - 218.5
   * - term writes
     - 491.1
   * - clock gate enables
     - 134.6
   * - ``smp_word`` to L1
     - 191.4
   * - ``smp_ptr`` to L1
     - 193.0
   * - ``rst_n`` and ``run`` (worst)
     - 67.6
   * - ``ram_rdata`` to L3
     - 334.8
   * - row register to ``ram_addr``
     - 362.5
   * - L5 to ``dac_*``
     - 246.7

Worst setup slack by stage, top
-------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Slack ps
   * - ``smp_*`` to T1
     - 53.3
   * - T1 to T2
     - 79.6
   * - T2 to ``dpc_pointer``
     - 392.9
   * - T2 to the lanes
     - 229.6
   * - ``dpc_pointer`` to the lanes' ``smp_ptr``
     - 175.6
   * - lanes to memory address
     - 560.6
   * - memory read data to the lanes
     - 358.8
   * - lanes to T3
     - 419.5
   * - T3 to ``dac_*``
     - 180.3
   * - control to the lanes
     - -10.9
   * - resets
     - 543.5
   * - AXI inputs and outputs
     - 490.2 and 543.5
   * - configuration
     - 490.2

The path from T2 through ``dpc_pointer`` to a lane's L1 closes in one
cycle at both levels: 176 ps at the top within the lane's 550 ps input
budget, and 193 ps inside the lane. No spare stage is needed for it.
The worst path of the whole top, -10.9 ps, runs from a ``clk_cfg``
configuration register (``u_config/ram_row``) to the far south-west lane's
``ram_row`` pin. In the earlier placement with one datapath gate the top
placed at +1.1 ps and its worst path was the core reset synchronizer to
T3. Both figures rest on ideal clocks and on the memory's typical-only
view, so they are estimates.
