Vidalia-DPC release 1.1 ECO, trial on the release 1.0 build
===========================================================

The ECO of release 1.1 (doc/eco.rst) was run on 2026-12-26 on a copy of
the release 1.0 build (the build folder of the 1.0 release run of commit
dac716d), with the flow files of this commit's parents as each step
names, 4 threads for every OpenROAD session and 8 or 6 for sign-off. The
1.0 stages of that build were up to date, so nothing of 1.0 was rebuilt.
This is a trial, not a release run: the stages were started by hand in
the order that ``make eco-final`` runs them, and three layouts were made.

What the netlist difference gave
--------------------------------

``make eco-diff`` gave the same patch in two build folders: 134 cells
added (the six ``ERROR`` flops among them), 8 register inputs rewired and
46 start cells left dead, with the patched 1.0 AXI slave proven equal to
the ECO synthesis (624 points) and ``dpc_prefix`` proven equal to its 1.0
netlist. The placement stage put every new cell in the middle fence
without moving a start cell and chained the six flops into scan chain 5
(766 to 772 flops). Fill and stream then ran as in 1.0.

First layout: with the memory clock trim
----------------------------------------

The route held every untouched net and routed 294 nets, and the router
ended with no violation. The 1.0 timing ECO steps swapped no cell for
hold, but the clock trim swapped two memory branch buffers
(``clock_balance_sram0_49`` LVT to SLVT, ``clock_balance_sram2_69`` LVT to
RVT) and moved ``u_sram0`` from -96.2 to -100.0 ps and ``u_sram2`` from
-104.8 to -97.4 ps. Those were the offsets that the trim had left in 1.0,
so the trim is not idempotent. Sign-off's frozen check failed
``clock_tree`` on the two buffers, and ``placement`` on the 46 removed
cells, which the configuration did not yet list.

Second layout: without the clock trim
-------------------------------------

The same routed database through the timing steps without the clock
trim, with the dead cells listed as exceptions. The timing steps swapped
no cell, and the setup and hold figures of every mode and corner stayed
those of 1.0. Sign-off (``signoff run signoff/vidalia_dpc_eco1.toml -D
layout=build/eco1-b -j 6``, 18:38 to 19:42 UTC) passed 28 checks, among
them frozen, equivalence with the ECO synthesis and with the RTL, the
1.1 bench, gate-level simulation, coverage, mutants, crossings, slack in
every mode and corner, clocks, power, IR drop, levels and every goal, and
failed four:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 121 s
   PASS  slack        42 of 42 items passed, 2169 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  lvs          6 of 7 items passed, 1598 s
           fail shorts: 6 shorts: the inside of u_axi_slave/error_flags[1]$_SDFF_PN0_ to u_axi_slave/_1053_,
           net10303 to net6805, cfg_cell[4] to the inside of u_axi_slave/error_flags[2]$_SDFF_PN0_, ...
   FAIL  drc          3 of 5 items passed, 3638 s
           fail rule/M2.S.6: 19 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 27 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      4 of 10 items passed, 3672 s
           (corner spacing on M2 and M3, end-of-line keep-out and spacing on M2, shorts on M2)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for vidalia_dpc_eco1: run once with --record, and commit it
   figures: cells_added=134 cells_removed=46 cells_resized=0 cells_moved=0 nets_rerouted=340
            setup_slack_ns=0 hold_slack_ns=0.005347 power_mw=65.348

The record check needs a row that only the release run may write
(``make signoff SIGNOFF_RECORD=--record``).

.. list-table:: 1.0 against the second layout
   :header-rows: 1

   * - Figure
     - 1.0 release run
     - ECO, second layout
   * - Top setup WNS, func SS (sign-off)
     - 0 ps at a lockup latch
     - 0 ps at a lockup latch
   * - Top hold WNS, func and shift FF (sign-off)
     - +5.3 ps
     - +5.3 ps
   * - Top setup WNS, shift SS (sign-off)
     - +788.7 ps
     - +788.7 ps
   * - Cells added, removed, resized, moved
     - 
     - 134, 46, 0, 0
   * - Nets routed again
     - 
     - 340 (goal at most 350)

The own checks on the second layout against the 1.0 release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 release run
     - ECO, second layout
   * - Flat hold WNS, FF, func and shift
     - +5.0 ps
     - +5.0 ps
   * - Insertion delay, largest, flat SS
     - 525.5 ps
     - 528.4 ps
   * - ``clk_core`` skew, flat SS
     - 89.1 ps
     - 89.1 ps
   * - Memory clock offsets, SS
     - -95.2 to -103.5 ps
     - -95.2 to -103.5 ps
   * - Hold-buffer area, SLVT share over all levels
     - 2.33%, 17.77%
     - 2.33%, 17.77%
   * - Muted standard-cell power
     - 11.33%
     - 11.35% (7.3121 of 64.4187 mW)
   * - Static IR drop, VDD and VSS
     - 1.064%, 0.988%
     - 1.064%, 0.988%

Paths through the new register (``make eco-paths``, flat, functional
mode): the worst setup path into it at SS keeps 461.5 ps (from
``axi_awvalid`` to ``error_flags[4]``), the worst out of it 1359.3 ps
(``error_flags[1]`` to ``read_data[1]``), and the worst hold path at FF
10.5 ps (from ``error_flags[5]`` to the scan input of ``error_flags[2]``).

Cause
-----

The untouched nets are held as special nets during the ECO route, so
that the router keeps their wires. The router then checks its new wires
against them as fixed shapes only in part (no corner spacing or
end-of-line rules), and does not check a held wire against the new
cells placed under it. The 1.0 route had laid some nets over sites that
were free then, on M1 and, through the scan flops' own M2, on M2. The
flops' layouts also hold M2 that their abstracts do not show.

Third layout: nets over new cells routed again
----------------------------------------------

``flow/vidalia_dpc_eco/route.tcl`` now routes again every net whose wire
comes within 0.05 um of a new cell's outline on M1, or on M2 for the scan
flops, whose layouts hold M2 that their abstracts do not show: 77 nets,
which take in every net of the six LVS shorts. This layout was built by
``make eco-final ECO_BUILD=build/eco1-c`` from the patched copy on, the
first run of the whole ECO chain from make (route in three attempts, the
later two with the held nets of the router's last violations routed
too). Sign-off with ``--only frozen,routing,lvs,drc,goals`` (-j 8, from
19:42 UTC):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 590 s
   FAIL  routing      5 of 7 items passed, 1556 s
           fail rules/Corner_Spacing/M2: 21 ...: axi_awaddr[12] and port_net_axi_araddr_8_ at 207.462 257.409 um, ...
           fail rules/Corner_Spacing/M3: 20 ...: clknet_leaf_2_clock_root_cfg_clk and net11018 at 190.467 207.677 um, ...

   FAIL  drc          3 of 5 items passed, 2064 s
           fail rule/M2.S.6: 21 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 19 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  goals        3 of 7 items passed
           fail nets_rerouted: 403 (at most 350)
   figures: cells_added=134 cells_removed=46 cells_resized=0 cells_moved=0 nets_rerouted=403
            router_violations=41 drc_violations=40

The shorts and the end-of-line violations are gone, and 40 corner-spacing
violations between new and held wires remain (41 as the router counts
them). The goals on bench figures and the die area had nothing to judge
in a run limited to these checks. The nets routed again rose from 340 to
403, over the goal of 350 set before the ECO was run, so this layout
misses that goal; the second layout met it.

Fourth layout: held wires as exact boxes, checked on the real layout
---------------------------------------------------------------------

The route stage of this commit replaces the outline guard of the third
layout. The router read a held net's boxes as centre lines and extended
them by half their width, which hid the corner spacing to them; the boxes
are now exact stripes. Held nets that clash with new cells are found by a
DRC check after global route (7 nets here, against the guard's 77), and
after the release a DRC check of the real layout over the routed area
sends any held net in a violation back to the route, since the router's
own checker reports no short between a held and a routed net. A clean
``make eco-final`` on another copy of the release 1.0 build took 38.4
minutes with 4 threads (route 32.5 minutes in three attempts, timing 4.0,
final 1.8) and gave the same databases and GDS twice. Sign-off of it with
``--only frozen,routing,lvs,drc`` (57 minutes):

.. code-block:: text

   PASS  frozen, routing, drc, lvs
   figures: cells_added=134 cells_removed=46 cells_moved=0 nets_rerouted=345
            router_violations=0 drc_violations=0

The drc deck ran on 227 of the die's 1,134 windows, and whether they
cover the ECO area was not checked. Slack passed 42 of 42 items in an
earlier run of the same route, with every worst figure as in 1.0. Scan
shift passes through all 32 chains (24,514 top flops). The full sign-off
and the other own checks were not run on this layout. The nets routed
again, 345, are 5 under the goal of 350, and the count depends on which
held nets the checks pull in. The patch stage stops on a patch that
leaves a net undriven (``tests/cases/bad_eco_patch``: "_1609_ is left
undriven").

Still to do
-----------

- A full sign-off and every own check on the fourth layout, in the
  release run.
- The own checks ran on the second layout (``make own-checks`` with the
  ECO top's netlist, parasitics and database, folder
  ``build/own-checks-eco1``). ``flat-timing``, ``clock-insertion``,
  ``skew-schedule``, ``cell-mix``, ``muted-power``, ``ir-total`` and
  ``scan-shift`` (every chain of both levels, 24,514 top flops) passed;
  ``setup-margins`` had not ended when this record was written. They
  must run again on the layout that passes sign-off.
- The release run of 1.1.
