Lane first pass, placement to GDS
=================================

.. image:: dpc_lane.png
   :alt: Routed lane, M2 to M6, with the M5 stripes and M6 supply straps

This run took the placed lane (``build/dpc_lane/3_place.odb``) through
scan stitching, the clock tree, routing and fill to the final database and
GDS, wrote the hand-off views, and ran sign-off on the result. You repeat
it with ``make lane-final lane-handoff`` and then
``signoff run signoff/dpc_lane.toml --out build/signoff/dpc_lane``. Every
stage ran with 8 threads on a machine shared with other jobs, so the
routing time is longer than the lane needs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Run time
   * - ``lane-scan``
     - ``flow/dpc_lane/scan.tcl``
     - ``3_scan.odb``
     - 38 s
   * - ``lane-cts``
     - ``flow/dpc_lane/cts.tcl``
     - ``4_cts.odb``
     - 2 min 37 s
   * - ``lane-route``
     - ``flow/dpc_lane/route.tcl``
     - ``5_route.odb``
     - 59 min, of which 52 min detailed routing
   * - ``lane-final``
     - ``flow/dpc_lane/final.tcl``, ``flow/dpc_lane/stream.py``
     - ``6_final.odb``, ``6_final.gds``
     - 14 s
   * - ``lane-handoff``
     - ``flow/dpc_lane/handoff.tcl``, ``flow/dpc_lane/write_views.tcl``
     - ``handoff/``
     - 2 to 3 min

Two stages stopped on their first attempt. The detailed router no longer
takes its layer range as arguments (``DRT-0509``), so it now takes the
range from ``set_routing_layers``. Fill stopped with ``DPL-0050`` (no
fillers for the RVT implant), because each flavour has its own implant, so
the fill stage offers the fillers of all three flavours.

Results by stage
----------------

Setup is at the slow corner and hold at the fast corner, both in the
functional mode. The placement row has ideal clocks. The tree and global
route rows use estimated wires, and the final row the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area um2
     - Setup WNS ps
     - Hold WNS ps
     - Insertion ps
     - Skew ps
     - Hold buffers
     - SLVT
   * - Placement
     - 12,566
     - 2,278.6
     - +67.6
     - -0.4
     - ideal
     - ideal
     - none
     - 18.1%
   * - Clock tree
     - 13,891
     - 2,540.4
     - +15.9
     - +4.0
     - 218.2 to 261.3
     - 43.2
     - 441, 1.27%
     - 16.4%
   * - Global route
     - 14,062
     - 2,552.9
     - +20.3
     - +2.5
     - 227.3 to 271.3
     - 44.0
     - 612, 1.75%
     - 16.2%
   * - Final, extracted
     - 14,062
     - 2,552.9
     - +7.1
     - +3.2
     - 205.7 to 255.7
     - 50.1
     - 612, 1.75%
     - 16.2%

TNS is zero at every stage from the tree on. Insertion is from the lane's
clock pin to the flops' clock pins at the slow corner, and its largest
figure stays under the lane's share in the specification. Cell counts
leave out the 608 taps and end caps and, in the final row, the filler
cells. Utilization is 58.5% after routing.

Global routing left no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              109835         47654           43.39%             0 /  0 /  0
   M3              158646         42670           26.90%             0 /  0 /  0
   M4              123058         35418           28.78%             0 /  0 /  0
   M5              117065          2846            2.43%             0 /  0 /  0
   M6               76308          1855            2.43%             0 /  0 /  0

Detailed routing ended with no violation after the fourth guide-tile
pass (3,573 markers after the first pass, 319, 213, 2 and then 0). The
lane has 76,090 um of signal wire and 145,117 vias. The antenna check
found nothing, because the platform's technology LEF has no antenna rules.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inversions
     - Polarity
     - Wire um
   * - 0
     - 729
     - 729
     - inverted
     - 1,049
   * - 1
     - 729
     - 729
     - inverted
     - 975
   * - 2
     - 729
     - 729
     - inverted
     - 887
   * - 3
     - 730
     - 730
     - true
     - 823

The wire figure is the Manhattan length from flop to flop, without the
wires to the scan pins.

Clock tree
----------

The tree builder puts the 194 clock gates on one tree from the clock pin
and builds a subtree behind each gate. It matched the gated branches with
29 ``BUFx12f`` delay buffers, in chains of up to four, ahead of the
shorter branches, which keeps the skew at 50 ps. Most of the 717 tree
buffers are the three that it places behind each term write gate for its
ten flops. It stopped on its balancing loads (``CTS-0118``, no layout found for
``CKINVDCx5p33`` and then ``INVx6``), so the stage turns them off with
``-dont_use_dummy_load``.

The term write gates' clock pins are reached about 100 ps before the
flops behind them, which is the path that now limits setup::

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_term_bank.cell_terms[36].term_flops[2].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk_core)
     1034.8 ^ u_term_bank.cell_terms[36].term_flops[2].u_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
      -55.6  952.2   library setup time
                7.1   slack (MET)

The reset leaves the lane's input buffer on a ``BUFx2`` that drives 13
loads with a 128 ps slew. The path passes with 7.1 ps, so the reset needs
no register inside the lane in this pass.

Sign-off
--------

Sign-off ran every check in 8 min 25 s with 8 jobs. All 26 checks that
apply passed, and the verdict was FAIL only because ``record`` found no
row for the lane in ``runs/signoff.csv``::

   SIGNOFF FAIL dpc_lane (not signed off): 26 passed; failed: record;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +7.1 ps
   * - Hold slack, fast corner
     - +3.2 ps
   * - Cell area
     - 2,552.9 um2 on a 4,361.1 um2 core
   * - Signal wire
     - 76,090 um
   * - Mean clock latency, skew
     - 230 ps, 50 ps
   * - Port register skew
     - 26 ps
   * - Clock pin slew, typical corner
     - 20 ps
   * - Power of the workload
     - 1.81 mW
   * - Static drop
     - 0.16%, against the lane's 1%
   * - DRC
     - no marker outside the 13 rules that stock blocks also break

Sign-off timed both modes at both corners with its own extraction, and its
slack figures equal the flow's final report. Equivalence compared the
functional mode only, with ``scan_en`` at 0, and left the scan outputs
out. The bench, gate simulation, coverage and mutants ran through the
top's testbench, which instantiates the lane eight times. The DRC deck ran
on 36 of the lane's 50 windows.

Sign-off does not trace scan chains, so the project's scan shift script
was run on the hand-off netlist with the chain report. Every chain shifted
with the length and polarity of the report::

   scan_shift: PASS chain/3 scan_in[3] to scan_out[3]: 730 flops, true (report 730 flops, true)
   scan_shift: PASS flops: the chains hold 2917 of 2917 scan flops

What went unchecked: the kit has no antenna rules, and the ``levels``
check waits for the top.

Open points
-----------

* Hold at the fast corner is 3.2 ps on the worst endpoint, under the 5 ps
  that the flow keeps for flat timing at the top. All 23 endpoints under
  5 ps are scan inputs between neighbouring term flops. The route stage
  repaired hold to 5 ps against the global routes, and extraction took
  about 2 ps more. A hold repair against the extracted SPEF, with an
  incremental route, would close it.
* The slow and fast SPEF files hold the same extraction, because the
  platform has one rule set.
* Shift mode was timed by sign-off only, not by the flow's own reports.
