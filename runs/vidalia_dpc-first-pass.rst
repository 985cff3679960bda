Vidalia-DPC top, first pass to routing
======================================

This run took the top from the routed lane's views (lane ``6_final.odb``
of this pass, views extracted afresh) through floorplan, placement, scan,
clock tree and global routing. Detailed routing was stopped at 40% with
983 markers, because its memory reached 17 GB at four threads and again at
two. No final database, GDS, hand-off view or sign-off run exists yet, so
every figure below is a flow estimate at the slow corner (SS, 0.63 V,
100 C), with placement or global-route parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - floorplan
     - 0.4 min
     - die 417.798 x 261.360 um, 149 bump feed points, equal to the
       committed sources file
   * - placement
     - 5.4 min
     - setup WNS +1.1 ps, hold WNS +41.5 ps
   * - scan
     - 0.4 min
     - 32 chains of 765 to 767 flops, 40 lockup latches
   * - clock tree
     - 3.2 min
     - setup WNS -117.1 ps (slow), hold +6.8 ps (fast)
   * - global route and repair
     - 27 min
     - no overflow, 493,732 um, setup WNS -75.4 ps
   * - detailed route
     - stopped at 16 min
     - 40% done, 983 markers, 17.4 GB

Clock tree
----------

The first trees missed in three ways, each seen in the path reports:

* The tree builder cloned the ``clk_core`` mux and the datapath gate and
  left the clones' registers (61 and 910 flops) on an unbuffered net
  (``clonenet_1_datapath_clk`` with 910 loads). Each tree now starts at a
  root buffer beside its mux or gate, and no clone is made.
* A repair buffer left from placement stood between ``clk_core`` and its
  mux, and the mux drove the builder's root buffer 126 um away
  (151 ps of slew). The muxes now stand at the top of the channel under
  the clock pins, and the port buffers are removed.
* Balancing stages were measured while stacked on one point and moved by
  20 to 40 ps once legalized. Each round is now legalized before it is
  measured.

.. list-table::
   :header-rows: 1

   * - Figure (slow, estimated)
     - First tree
     - After clock tree
     - After global route
     - Target
   * - insertion, worst flop
     - 868 ps
     - 769 ps
     - 754 ps
     - 600 ps
   * - lane clock pins
     - 568 to 601 ps
     - 528 to 550 ps
     - 510 to 534 ps
     - 300 ps
   * - skew, top and lane flops
     - 115 ps
     - 102 ps
     - 130 ps
     - 100 ps
   * - memory offset
     - -43 to -115 ps
     - -98 to -114 ps
     - -88 to -114 ps
     - -100 within 20 ps
   * - hold buffers, share of cell area
     - 2.4%
     - 5.4%
     - 5.4%
     - under 10%
   * - SLVT, share of cells
     - 15.8%
     - 13.9%
     - 19.1%
     - under 28%

The insertion target is missed by about 150 ps. The datapath gate's
tree (938 sinks from the west to the east end of the spine, five to six
levels and a leaf) takes about 330 ps below the gate, and every other
group is delayed to meet it. The trunk to the far south lanes costs about
400 ps on estimated M5 wires, against the plan's 164 ps on M7.

Open
----

* Detailed routing does not fit in 14 GB. It restarts from
  ``build/vidalia_dpc/5_global_route.odb``.
* Setup at the slow corner misses on the sample input paths (worst
  ``smp_valid`` to ``u_prefix/sample[58]``, -117 ps after the tree),
  because T1 is clocked earlier than the mean port register.
* Not run: fill, GDS, hand-off views, the picture and sign-off.
