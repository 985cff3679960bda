Placement of both levels
========================

Both levels were placed at 888.9 ps with scan flops, clock gates, 5% OCV
and 27 ps setup uncertainty in, and ideal clocks. The goal was a setup
WNS no worse than -44 ps at the slow corner. The lane placed with
+67.6 ps (``build/dpc_lane/reports/3_place.rpt``) and the top with
+1.1 ps on the routed lane's views
(``build/vidalia_dpc/reports/3_place_stages.txt``). The lanes and the
memories stand in their final positions. The lane's routed picture is
``dpc_lane.png``. A picture of the top waits for its routed GDS, because
a drawing of the placed DEF in KLayout showed only the supply and pin
shapes.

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
     - 76.4
   * - T1 to T2
     - 87.4
   * - T2 to ``dpc_pointer``
     - 398.3
   * - T2 to the lanes
     - 248.1
   * - ``dpc_pointer`` to the lanes' ``smp_ptr``
     - 160.1
   * - lanes to memory address
     - 574.9
   * - memory read data to the lanes
     - 358.8
   * - lanes to T3
     - 400.5
   * - T3 to ``dac_*``
     - 185.0
   * - control to the lanes
     - 141.6
   * - resets
     - 152.6
   * - AXI inputs and outputs
     - 495.3 and 583.6
   * - configuration
     - 141.0

The path from T2 through ``dpc_pointer`` to a lane's L1 closes in one
cycle at both levels: 160 ps at the top within the lane's 550 ps input
budget, and 193 ps inside the lane. No spare stage is needed for it.
The worst path of the whole top, 1.1 ps, is the core reset synchronizer
to the 592 synchronously reset flops of T3. Both figures rest on ideal
clocks and on the memory's typical-only view, so they are estimates.
