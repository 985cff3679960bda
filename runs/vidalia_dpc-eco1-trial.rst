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
trim, with the dead cells listed as exceptions. Sign-off
(``signoff run signoff/vidalia_dpc_eco1.toml -D layout=build/eco1-b``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 6 shorts: the inside of u_axi_slave/error_flags[1]$_SDFF_PN0_ to u_axi_slave/_1053_,
           net10303 to net6805, cfg_cell[4] to the inside of u_axi_slave/error_flags[2]$_SDFF_PN0_, ...
   figures: cells_added=134 cells_removed=46 cells_resized=2 cells_moved=0 nets_rerouted=340

The two resized cells are the memory clock buffers of the first layout's
routed database, which the frozen check of this layout compares with
the start by flavour only. A sign-off of the first layout's route with
``--only frozen,placement,routing,slack`` failed ``routing`` with 58
violations: corner spacing on M2 and M3, end-of-line keep-out and
spacing on M2, and seven shorts on M2 between held wires and new scan
flops.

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
on M1, or on M2 over a scan flop, comes within 0.05 um of a new cell:
77 nets, which take in every net of the six LVS shorts. With them the
route handles 364 nets. The spacing rules between new and held wires are
not yet covered.

Still to do
-----------

- A check of the routed ECO with every net regular, whose violations
  send both nets of each one back to the route, so that the router's
  result and sign-off's routing check agree.
- Placement of the new cells on sites that no start wire crosses, which
  would keep the nets routed again near the 287 that the patch changes.
  The goal of at most 350 nets routed again was set before the ECO was
  run; the first layout gave 340 and the third routes 364.
- The own checks on the ECO top: only ``scan-shift`` (every chain of both
  levels shifts, 24,514 top flops) and ``cell-mix`` (pass, 124,077 placed
  cells over all levels) have run, on the second layout.
- The release run of 1.1.
