Vidalia-DPC release 1.2, development builds
===========================================

This record holds three builds of release 1.2. The first development
build is described first; the rebuild of the layout flow with the lane
clock trim follows in section Rebuild with the lane clock trim, and the
build with a clock gate on each table memory in section Build with gated
memory clocks.

The first development build is the first one of release 1.2 from the
RTL, with the ``ERROR`` register in the RTL, the gated write-register
branch, the lane's threshold-voltage stage and the clock stages that
freeze the clock network.
It ran on 2026-12-27 in the development build folder, from the flow of
commit c027cd2 (the lane from 11:25, the top's placement from 13:02 and
its sign-off at 14:44 UTC). The lane ran with 8 threads, the top with 4,
sign-off with 8 and the own checks with 2 a session. Both sign-off runs
used ``--record`` so that the figures that moved by design (the lane's
power) did not fail ``record``. The recorded ``runs/signoff.csv`` of this
build is not committed, because the release run records its own.

One stage was run twice. The first lane final stage left the supplies of
702 frozen clock cells unconnected (``global_connect`` passes over
dont-touch cells), and sign-off's ``grid`` failed with 1,404 bare supply
pins. Commit 548885c releases the cells before ``global_connect``, and the
lane's final stage and everything after it ran again. The first ``make
signoff`` also stopped the top after its clock stage when the lane's
sign-off failed on ``record``. Commit 730c5ce makes it go on, and the top
was finished with ``make top-final top-handoff``.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 release run
     - 1.2 development build
   * - Lane verdict
     - PASS, 27 checks
     - PASS, 27 checks (``record`` writing)
   * - Top verdict
     - ECO top PASS, 31 checks
     - FAIL on ``goals`` alone: ``power_mw`` 63.911 mW against the goal
       of 62.0; 29 checks passed
   * - Lane setup / hold, func
     - +35.5 / +5.0 ps
     - +26.1 / +4.7 ps
   * - Lane power (TT, workload)
     - 1.142 mW, leakage 0.057 mW
     - 0.966 mW, leakage 0.017 mW
   * - Top hold, FF
     - +5.3 ps
     - +2.7 ps
   * - Top ``power_mw``
     - 65.35 mW
     - 63.91 mW
   * - Lane and top IR drop
     - 0.125% and 0.955%
     - 0.162% and 0.953%

The lane's worst setup path is the one of 1.1, from the ``rst_n`` port to
the enable of a term clock gate. It arrives 16 ps later at the gate: the
placement buffer that drives 16 of the enables in 1.2 (``place476``, a
BUFx2) carries 23.0 fF and gives a 148 ps slew and 182 ps of delay,
against 15.7 fF, 106 ps and 105 ps for its 1.1 counterpart. The ``rst_n``
net also feeds the new write-register gate. The lane's threshold-voltage stage leaves port paths alone, so it did
not touch this path.

The top's ``power_mw`` is the sum of its own cells (2.80 mW), eight lanes
at the lane's own figure (8 x 0.966 mW) and the eight memories, which
sign-off counts at 53.39 mW together from their Liberty and ``macro_mw``
in both releases. The standard cells therefore carry 10.53 mW of the
63.91, against 11.96 mW in 1.1, and the goal needs 8.61 mW. Sign-off
reads power at the typical corner, where leakage is small, so the
threshold-voltage stage saves 0.32 mW of it. The lane's per-instance
power shows where the rest goes: logic 0.393 mW, flops 0.296 mW, clock
buffers 0.266 mW and clock gates 0.011 mW. Of the clock buffers, the 17
BUFx12f delay buffers that the tree builder puts ahead of the datapath
gate to balance it against the term gates take 0.134 mW, half of the
lane's clock-buffer power.

Own checks
----------

Every own check passed on this build (``make own-checks``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 release run
     - 1.2 development build
   * - Flat hold, both modes, FF
     - +5.0 ps
     - +2.7 ps
   * - Flat setup over flops and memories, func / shift
     - +9.9 / +788.7 ps
     - +17.9 / +779.0 ps
   * - Top setup over flops, memories and lane pins, func
     - +53.8 ps
     - +40.5 ps
   * - Lane setup, func, sign-off's worst endpoint (a term clock gate's
       enable)
     - +35.5 ps
     - +26.1 ps
   * - Insertion delay
     - 528.1 ps
     - 539.6 ps
   * - Flat ``clk_core`` skew
     - 89.1 ps
     - 61.6 ps
   * - Memory clock offsets
     - 95.2 to 103.5 ps early
     - 93.3 to 103.0 ps early
   * - Muted power, share of full load
     - 11.35% (7.3122 of 64.4188 mW)
     - 6.83% (3.9704 of 58.0907 mW)
   * - SLVT share over all levels
     - 17.77%
     - 1.40% (lane 0.24%, top 14.23%)
   * - Hold buffers, share of cell area
     - 2.33%, ``holdN`` names only
     - 2.85%, ``holdN`` names only; 3.09% counting every hold step
       (below)
   * - Static IR drop, lane and top added
     - VDD 1.064%, VSS 0.988%
     - VDD 1.077%, VSS 1.026%

The top's worst endpoint over flops, memories and lane pins is now
``u_core_reset_sync/second_stage`` to ``u_lane0/rst_n`` at +40.5 ps, where
it was 85.2 ps in 1.1. The lane's timing view puts the setup of its
``rst_n`` pin later by the slower reset tree inside the lane (above). The
worst top flop endpoint, ``smp_valid`` to ``u_prefix/sample[117]``, kept
+45.9 ps against +53.8 ps in 1.1. The top's registers now sit on the
balanced tree (mean 498.0 ps against 457.1 ps in 1.1, when the output
bank came about 40 ps early), and the cause of the 7.9 ps on that input
path was not traced in this build. Flat, the worst flop endpoint moved
from ``smp_valid`` (+9.9 ps) to the core reset into a lane term flop
(+17.9 ps).

Where muted power goes
----------------------

``make power-split`` splits the own check's figures by the method of the
record "Muted power: where it goes". The 1.1 column is the same script on
the release 1.1 build.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level and kind
     - 1.1 full mW
     - 1.1 muted mW
     - 1.2 full mW
     - 1.2 muted mW
   * - lanes, clock buffers
     - 7.141
     - 1.867
     - 6.465
     - 1.309
   * - lanes, logic
     - 30.325
     - 2.864
     - 24.613
     - 0.280
   * - lanes, flops
     - 16.246
     - 0.841
     - 16.284
     - 0.669
   * - lanes, clock gates
     - 0.088
     - 0.058
     - 0.092
     - 0.062
   * - top, clock buffers
     - 1.866
     - 0.954
     - 1.872
     - 0.915
   * - top, logic, flops, gates and hold buffers
     - 8.753
     - 0.727
     - 8.765
     - 0.735
   * - all standard cells
     - 64.419
     - 7.312
     - 58.091
     - 3.970
   * - lanes, SLVT leakage (part of the rows above)
     - 1.468
     - 2.616
     - 0.017
     - 0.018
   * - lanes, term-write branch (part of the rows above)
     - 0.477
     - 0.477
     - 0.477
     - 0.477
   * - lanes, write-register branch (part of the rows above)
     - 0.993
     - 0.986
     - 0.011
     - 0.010

The write-register gate took that branch from 0.99 mW to 0.01 mW, and the
threshold-voltage stage took the lanes' SLVT leakage at the slow corner
from 2.62 mW muted to 0.02 mW. What is left muted is mostly the clock
trees that stay running (lanes 1.31 mW, top 0.92 mW) and the leakage of
the idle term-write branch (0.48 mW).

Clock network
-------------

The lane and top clock-change reports found no clock cell changed after
the tree stage, apart from the two memory clock trims on the top
(``clock_balance_sram0_67`` and ``clock_balance_sram7_80``, LVT to RVT).
The trimcheck step found nothing to change, and with a schedule 30 ps off
it would have swapped 22 buffers (``make top-trimcheck-bad``). The
threshold-voltage stage swapped 2,662 lane cells (SLVT 2,324 to 34) and
kept setup and hold unchanged at every corner in both modes, and its
verification failed on the bad swap list with 187 misses down to
-115.2 ps (``make lane-vt-bad``).

Flat skew read 61.6 ps, 1.6 ps over the 1.2 target of 60 ps. The routed
lane clock pins stood from 255.1 to 280.0 ps, because the clock stage
balances the lane branches in whole stages of about 30 ps, and the lane's
own flops span 36.5 ps behind the pin. Commit 2e85c21 adds a lane clock
trim to the timing ECO. On this build's routed top it set the pins from
258.1 to 267.3 ps with 16 flavour swaps, and the memory trim then swapped
5 memory branch buffers. The flow's report reads 45.7 ps of skew (61.3 ps
before), the trimcheck step finds nothing to change, no hold swap was
needed at any corner, and the top's clock-change report lists the 21
swaps as made by the two trims. That top was not signed off; the rebuild
below was.

Rebuild with the lane clock trim
--------------------------------

The build folder of the first development build was gone at the start of
the next session, so both levels were built again with ``make signoff``
from commit 8d0e077, whose flow is commit 2e85c21's with the lane clock
trim, on 2026-12-27 and 28 (the lane from 23:47 UTC, the top's final
stage at 02:50, the top's sign-off until 03:59 and the own checks until
05:10), at the same thread counts. The later commits of the head change
only documents, the cell-mix check and its bad-input target, so this is
the build of the head's layout flow. Sign-off ran without ``--record``,
so ``record`` compared each level with the figures committed in
``runs/signoff.csv``.

The lane came out with the sign-off figures of the first build to the
last digit. The top's timing ECO trimmed the lane clock pins from 255.1
to 280.1 ps to 258.1 to 267.3 ps with 16 flavour swaps and the memory
branches with 5 (the flow's log, ``5_eco_clock_func_SS.log``); the
trimcheck step copied its database unchanged.

Sign-off verdicts, from the two runs' summaries:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 0.96633, recorded as 1.1423 (within 0.0228)
   SIGNOFF FAIL dpc_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail dpc_lane: build/signoff/dpc_lane/report.json says FAIL
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 63.944 (at most 62)
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 63.944, recorded as 65.326 (within 1.31)
   SIGNOFF FAIL vidalia_dpc (not signed off): 28 passed; failed: levels, goals, record; not applicable: frozen, antenna, faults

The lane fails only ``record``, on the power that 1.2 lowers on purpose.
The top fails ``levels`` because it reads the lane's verdict, ``goals`` on
``power_mw`` and ``record`` on the same figure. Every other check passed
at both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - First development build
     - Rebuild with the lane clock trim
   * - Lane verdict
     - PASS, 27 checks (``record`` writing)
     - FAIL on ``record`` alone; 27 checks passed
   * - Top verdict
     - FAIL on ``goals`` alone; 29 checks passed
     - FAIL on ``levels``, ``goals`` and ``record``; 28 checks passed
   * - Lane setup / hold, func
     - +26.1 / +4.7 ps
     - +26.1 / +4.7 ps
   * - Lane power (TT, workload)
     - 0.966 mW, leakage 0.017 mW
     - 0.966 mW, leakage 0.017 mW
   * - Top setup, func, SS
     - 0 ps at a borrowing scan lockup latch
     - 0 ps at a borrowing scan lockup latch
   * - Top hold, FF
     - +2.7 ps
     - +2.7 ps
   * - Top ``power_mw``
     - 63.91 mW
     - 63.94 mW
   * - Lane and top IR drop
     - 0.162% and 0.953%
     - 0.162% and 0.956%

Of the 63.94 mW, the memories take 53.39 mW, the eight lanes 7.73 mW and
the top's own cells 2.83 mW, against 2.80 mW on the first build.

Every own check passed (``make own-checks``), and so did ``make
power-split``. Lines from their logs:

.. code-block:: text

   clock_insertion: PASS insertion 530.3 ps (at most 600) at u_axi_slave/stage_data[118]$_SDFFE_PN0P_/CLK
   clock_insertion: PASS skew/clk_core 46.0 ps (at most 100) over 24307 flops, 480.5 ps at u_lane4/u_term_bank.cell_terms[47].term_flops[0].value[5]$_DFF_P_/CLK to 526.5 ps at u_lane7/u_input.ram_addr[1]$_DFF_P_/CLK
   flat_timing: PASS hold/func/fast WNS 2.7 ps, TNS 0.0 ps
   flat_timing: PASS hold/shift/fast WNS 2.7 ps, TNS 0.0 ps
   setup_margins: PASS setup/flat/func/slow WNS over flops and memories 20.8 ps
   setup_margins: PASS setup/top/func/slow WNS over flops and memories 46.3 ps
   setup_margins: PASS setup/lane/func/slow WNS over flops and memories 35.6 ps
   muted_power: standard-cell power at slow, full load 58.1340 mW, muted 4.0134 mW
   muted_power: PASS ratio muted 6.90% of full load (at most 15%)
   cell_mix: PASS hold_area 3.09% of cell area (under 10%), 9335 buffers over all levels
   cell_mix: PASS slvt/all 1.42% of 125782 cells (at most 28%)
   ir_total: PASS drop/VDD 1.079 % (at most 3), lane 0.124 + top 0.956, 7.56 mV
   ir_total: PASS drop/VSS 1.026 % (at most 3), lane 0.162 + top 0.864, 7.18 mV
   clock_network_diff: SUMMARY PASS, 0 unexplained changes, 21 made by named steps, 0 allowances not seen, 264 clock-network cells

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - First development build
     - Rebuild with the lane clock trim
   * - Flat hold, both modes, FF
     - +2.7 ps
     - +2.7 ps
   * - Flat setup over flops and memories, func / shift
     - +17.9 / +779.0 ps
     - +20.8 / +779.0 ps
   * - Top setup over flops, memories and lane pins, func
     - +40.5 ps
     - +46.3 ps (lane pins +49.2 ps)
   * - Lane setup over flops, func
     - not recorded
     - +35.6 ps (the clock gate enable that the check leaves out,
       +26.1 ps)
   * - Insertion delay
     - 539.6 ps
     - 530.3 ps
   * - Flat ``clk_core`` skew
     - 61.6 ps
     - 46.0 ps, within the 1.2 target of 60 ps
   * - Memory clock offsets
     - 93.3 to 103.0 ps early
     - 97.3 to 105.9 ps early
   * - Muted power, share of full load
     - 6.83% (3.9704 of 58.0907 mW)
     - 6.90% (4.0134 of 58.1340 mW)
   * - SLVT share over all levels
     - 1.40% (lane 0.24%, top 14.23%)
     - 1.42% (lane 0.24%, top 14.41%)
   * - Hold buffers, share of cell area
     - 2.85%, ``holdN`` names only
     - 3.09%, every hold step (below)
   * - Static IR drop, lane and top added
     - VDD 1.077%, VSS 1.026%
     - VDD 1.079%, VSS 1.026%
   * - Scan chains
     - every chain shifts
     - every chain shifts
   * - Clock changes after the tree stage
     - lane none; top 2 memory trims
     - lane none; top 21, each made by the lane or the memory trim

The top's SLVT share rose by the 19 swaps of the two trims that went to
SLVT. The muted-power split differs from the first build's only in the
top's clock buffers, full load 1.915 against 1.872 mW and muted 0.959
against 0.915 mW; every other row is within 0.001 mW of it. ``make lane-vt-bad`` failed the threshold-voltage stage's
verification on its bad swap list again (187 misses down to -115.2 ps)
and ``make top-trimcheck-bad`` failed the trim check on a schedule 30 ps
off (21 buffers would swap), as both must.

Not run on the rebuild: sign-off with ``--record`` or ``--release``, the
hand-off checks of ``make handoff`` (the views were written, not read
back or compared), ``make eco-paths`` and the top's floorplan check. Its
pictures were made, and the committed ones are still those of the first
build.

Hold buffers of every hold step
-------------------------------

Until commit 189b371 the cell-mix check counted a hold buffer only when
its whole name was ``holdN``, so it left out the top's leaf hold step
(``hold_leafN``), its shift-mode hold step (``shift_holdN``) and the
resizer's hold buffers inside the AXI slave's module, whose names carry
the module's prefix (``u_axi_slave/holdN``). The check now counts every
instance whose last name part, without its number, holds the word
``hold`` (Own sign-off checks, end of the page).

On the two final databases of the rebuild (``make cell-mix``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold step, name
     - Cells over all levels
     - Area
     - Share of cell area
   * - Resizer's hold repair, ``holdN`` (lane 1,071 a copy, top 767)
     - 8,623
     - 628.6 um2
     - 2.86%
   * - Top's leaf hold step, ``hold_leafN``
     - 658
     - 48.0 um2
     - 0.22%
   * - Top's shift-mode hold step, ``shift_holdN``
     - 54
     - 3.9 um2
     - 0.02%
   * - Every hold step
     - 9,335
     - 680.5 um2
     - 3.09% of 21,995.3 um2, PASS (under 10%)

The former rule read 2.85% (8,613 buffers) on the same databases: it
missed the 658 leaf and 54 shift-mode buffers and 10 of the resizer's
buffers under ``u_axi_slave``. The top's flow log gives the same counts
for the two named steps (``hold_at_leaves`` 169, 384 and 105 buffers,
``shift_hold`` 54). The share stays under the 10% limit.

``make cell-mix-bad`` added 41,144 unconnected ``hold_leafN`` and
``shift_holdN`` buffers to a copy of that top, 12% of the cell area over
all levels. The check failed on the hold-buffer share alone, 14.72%,
with the resizer's ``holdN`` buffers at 2.52%, and the target passed.
The former rule passed the same copy at 2.51%.

Build with gated memory clocks
------------------------------

Commit bb71a24 clocks each table memory through a clock gate of its own,
enabled by the memory's ``ce_in``, and ends each memory branch of the
top's tree at that gate. The rebuild's sign-off power report
(``power/instances.tsv``) gave each memory 3.03 mW of internal power on
its clock pin, 1.345 pJ for each rising and each falling edge of an
ungated ``clk_core``, and ``power_mw`` missed its goal at 63.94 mW.

The build ran on 2026-12-28 at the same thread counts. The lane came from
``make signoff`` in a second clone of commit 857eff2, from 14:19 UTC to
its hand-off by 14:51. Commit bb71a24 changes no input of the lane's
stages, so in the clone of bb71a24, with that lane's build folder copied
in, make reran none of the lane's stages. The top ran from synthesis at
14:52 to its hand-off at 15:36 (``make top-final top-handoff``). The
lane's sign-off ran with ``--record`` in that clone from 15:08 to 15:19
(``make signoff-lane SIGNOFF_RECORD=--record``), and the top's from 15:37
to 16:18 (``signoff run signoff/vidalia_dpc.toml -j 8 --record``). The own
checks, the reports and ``make power-split``, the rest of ``make
signoff``, ran from 16:19 to 16:56. The clone of 857eff2 was stopped in
its top's sign-off.

Sign-off verdicts, from the two runs' summaries:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vidalia_dpc: 30 passed; not applicable: frozen, antenna, faults, record

The committed ``runs/signoff.csv`` holds the figures that these two runs
recorded. ``record`` was not compared in them, since a run with
``--record`` writes the figures instead.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Rebuild with the lane clock trim
     - Build with gated memory clocks
   * - Lane verdict
     - FAIL on ``record`` alone; 27 checks passed
     - PASS, 27 checks (``record`` writing)
   * - Top verdict
     - FAIL on ``levels``, ``goals`` and ``record``; 28 checks passed
     - PASS, 30 checks (``record`` writing)
   * - Lane setup / hold, func
     - +26.1 / +4.7 ps
     - +26.1 / +4.7 ps
   * - Lane power (TT, workload)
     - 0.966 mW
     - 0.965 mW
   * - Top setup, func, SS
     - 0 ps at a borrowing scan lockup latch
     - 0 ps at a borrowing scan lockup latch
   * - Top hold, FF
     - +2.7 ps
     - +4.1 ps
   * - Top ``power_mw``
     - 63.94 mW
     - 41.91 mW
   * - Memories, lanes and top's own cells in ``power_mw``
     - 53.39, 7.73 and 2.83 mW
     - 31.50, 7.72 and 2.69 mW
   * - Top IR drop
     - 0.956%
     - 0.643%

Each memory's clock pin now draws 0.291 mW in the workload's mean
(against 3.03 mW), so the memories are enabled in about 9.6% of the
workload's 3,966 ns. The memories' figure holds the 3.5 mW that the
configuration counts for each memory. At full load, with every memory
enabled in every cycle, the memories' clock power is what it was without
the gates. The lane's power moved by 0.0015 mW because the memories' read
data now hold the last row read in a cycle with ``ce_in`` at 0, where the
model gave unknown values before.

Every own check passed (``make own-checks``), and so did ``make
power-split``. Lines from their logs:

.. code-block:: text

   clock_insertion: PASS insertion 528.2 ps (at most 600) at u_lane3/u_input.ram_addr[1]$_DFF_P_/CLK
   clock_insertion: PASS skew/clk_core 42.5 ps (at most 100) over 24307 flops, 485.7 ps at u_lane1/u_term_bank.cell_terms[47].term_flops[0].value[5]$_DFF_P_/CLK to 528.2 ps at u_lane3/u_input.ram_addr[1]$_DFF_P_/CLK
   flat_timing: PASS hold/func/fast WNS 4.5 ps, TNS 0.0 ps
   flat_timing: PASS hold/shift/fast WNS 4.5 ps, TNS 0.0 ps
   setup_margins: PASS setup/flat/func/slow WNS over flops and memories 22.0 ps
   setup_margins: PASS setup/top/func/slow WNS over flops and memories 43.9 ps
   setup_margins: PASS setup/lane/func/slow WNS over flops and memories 35.6 ps
   muted_power: standard-cell power at slow, full load 57.9910 mW, muted 3.8961 mW
   muted_power: PASS ratio muted 6.72% of full load (at most 15%)
   cell_mix: PASS hold_area 3.05% of cell area (under 10%), 9194 buffers over all levels
   cell_mix: PASS slvt/all 1.38% of 125549 cells (at most 28%)
   ir_total: PASS drop/VDD 0.692 % (at most 3), lane 0.124 + top 0.568, 4.85 mV
   ir_total: PASS drop/VSS 0.804 % (at most 3), lane 0.162 + top 0.643, 5.63 mV
   skew_schedule: SUMMARY PASS, 0 misses over 1 groups
   clock_network_diff: SUMMARY PASS, 0 unexplained changes, 18 made by named steps, 0 allowances not seen, 256 clock-network cells

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Rebuild with the lane clock trim
     - Build with gated memory clocks
   * - Flat hold, both modes, FF
     - +2.7 ps
     - +4.5 ps
   * - Flat setup over flops and memories, func / shift
     - +20.8 / +779.0 ps
     - +22.0 / +780.8 ps
   * - Top setup over flops and memories, func
     - +46.3 ps
     - +43.9 ps (lane pins +45.3 ps)
   * - Worst enable of a top clock gate, func
     - not recorded
     - +135.5 ps (``u_output_gate``); no memory gate's is smaller
   * - Insertion delay
     - 530.3 ps
     - 528.2 ps
   * - Flat ``clk_core`` skew
     - 46.0 ps
     - 42.5 ps
   * - Memory clock offsets
     - 97.3 to 105.9 ps early
     - 87.8 to 104.1 ps early
   * - Muted power, share of full load
     - 6.90% (4.0134 of 58.1340 mW)
     - 6.72% (3.8961 of 57.9910 mW)
   * - SLVT share over all levels
     - 1.42% (lane 0.24%, top 14.41%)
     - 1.38% (lane 0.24%, top 14.19%)
   * - Hold buffers, share of cell area
     - 3.09%
     - 3.05%
   * - Static IR drop, lane and top added
     - VDD 1.079%, VSS 1.026%
     - VDD 0.692%, VSS 0.804%
   * - Scan chains
     - every chain shifts
     - every chain shifts
   * - Clock changes after the tree stage
     - lane none; top 21, each made by the lane or the memory trim
     - lane none; top 18, each made by the lane or the memory trim

The top's timing ECO trimmed the lane clock pins from 268.7 to 284.9 ps
to 263.4 to 268.9 ps with 12 flavour swaps, and the memory branches with
6 (the flow's log, ``5_eco_clock_func_SS.log``). The routed offset of
``u_sram4`` stood at 70.9 ps early, outside the 20 ps window; its four
branch buffers took it to 87.2 ps, and the trim can take it no further,
since each of them is at SLVT. Every other memory stands within 6.5 ps of
its schedule. The muted-power split moved most in the top's clock
buffers, muted 0.838 against 0.959 mW. ``make lane-vt-bad`` failed the
threshold-voltage stage's verification on its bad swap list, and ``make
top-trimcheck-bad`` failed the trim check on a schedule 30 ps off (18
buffers would swap), as both must.

Once these figures were recorded and committed (commit 294df94), one
``make signoff`` ran in a fresh clone of that commit with an empty build
folder, from 17:04 to 19:35 UTC on 2026-12-28, at the same thread
counts and without ``--record``. It exited with status 0:

.. code-block:: text

   SIGNOFF PASS dpc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vidalia_dpc: 31 passed; not applicable: frozen, antenna, faults
   own-checks: PASS
   power_split: SUMMARY PASS, 0 misses, 115 s

Both levels passed ``record`` against the committed figures, the top with
``power_mw`` at 41.911 mW and the lane at 0.96479 mW, and the own checks
gave the figures above to the last digit.

Not run on this build: sign-off with ``--release``, the hand-off checks
of ``make handoff`` (the views were written, not read back or compared),
``make eco-paths`` and the top's floorplan check. For the recorded
figures the sign-off, own checks and reports ran as the parts of ``make
signoff``; the one ``make signoff`` above repeated them. The pictures ``runs/dpc_lane-1.2-dev.png`` and
``runs/vidalia_dpc-1.2-dev-final.png`` are from this build, made by
``make lane-picture`` and ``make top-picture``.

Margins against 1.1
~~~~~~~~~~~~~~~~~~~

The 1.2 target for setup and hold (Releases, section Targets of 1.2) is
at least 0, with each margin compared with 1.1 and any loss of more than
5 ps explained. The table compares every margin that the records of 1.1
give with the figure of this build: sign-off's from the clean ``make
signoff`` run above (``slack`` items and ``runs/signoff.csv``), the own
checks' from the same run. Every margin is at least 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Margin
     - 1.1
     - This build
     - Change
   * - Lane setup, func, SS (sign-off; a term clock gate's enable)
     - +35.5 ps
     - +26.1 ps
     - -9.4 ps, cause below
   * - Lane setup over flops, func, SS (own check)
     - +51.6 ps
     - +35.6 ps
     - -16.0 ps, cause not traced
   * - Lane setup over flops, shift, SS (own check)
     - +2,748.3 ps
     - +2,765.3 ps
     - +17.0 ps
   * - Lane hold, FF (sign-off)
     - +5.0 ps
     - +4.7 ps
     - -0.3 ps
   * - Top setup over flops and memories, func, SS (own check)
     - +53.8 ps
     - +43.9 ps
     - -9.9 ps, cause not traced
   * - Top setup at the lane pins, func, SS (own check)
     - +85.2 ps
     - +45.3 ps
     - -39.9 ps, 9.4 ps of it explained below, the rest not traced
   * - Top setup, func, SS / TT / FF (sign-off)
     - 0 / 0 / +53.4 ps
     - 0 / +11.4 / +80.5 ps
     - none lost; 0 at SS is a borrowing scan lockup latch
   * - Reset recovery, ``core_rst_n`` to the core reset synchronizer,
       SS / TT / FF (sign-off, both modes; in 1.1 the top's shift setup
       figure)
     - +788.7 / +824.9 / +839.3 ps
     - +780.8 / +818.5 / +832.2 ps
     - -7.9 / -6.4 / -7.1 ps, cause not traced
   * - Top hold, FF / TT / SS (sign-off, both modes)
     - +5.3 / +12.8 / +24.8 ps
     - +4.1 / +12.9 / +25.9 ps
     - -1.2 ps at FF
   * - Flat setup over flops and memories, func, SS
     - +9.9 ps
     - +22.0 ps
     - +12.1 ps
   * - Flat hold, FF / SS, both modes
     - +5.0 / +23.8 ps
     - +4.5 / +21.2 ps
     - -0.5 / -2.6 ps

The 1.1 figures are those of the record of release 1.1 and of the
excerpt of its release run's console logs, and for the lane pins the
first development build's reading of 1.1 (section Own checks). The top's
and the flat shift figures over flops and memories equal the recovery
row at SS, 788.7 ps in 1.1 and 780.8 ps on this build, and the flat
shift figure at FF equals it too (839.3 and 832.2 ps).

The paths below are from ``report_checks -format full_clock_expanded``
(openroad) on sign-off's final layouts and parasitics of the same run,
with the committed constraints; each slack equals the own checks' or
sign-off's figure.

- Lane setup, sign-off (+26.1 ps): the path of the first build, ``rst_n``
  to a term clock gate's enable. Its placement buffer ``place476`` carries
  23.0 fF with a 147.9 ps slew and 182.1 ps of delay, as on the first
  build, against 15.7 fF and 105 ps in 1.1.
- Top setup at the lane pins (+45.3 ps): ``u_core_reset_sync/second_stage``
  to ``u_lane0/rst_n``. The first build's record gives as its cause the
  lane's slower reset tree, which the lane's slow timing view carries to
  the pin as a setup time (220.4 ps on this build). That tree lost 9.4 ps
  inside the lane (previous item), which accounts for about as much at
  the pin; the cause of the other 30.5 ps against 1.1 was not traced. On
  the top's side of the pin, the synchronizer is clocked at 514.6 ps
  (late arrival), the reset reaches the pin 328.8 ps later through the
  synchronizer, an inverter and four buffers, and the lane's clock pin is
  clocked at 233.1 ps (early arrival).
- Lane setup over flops (+35.6 ps): ``rst_n`` to
  ``u_term_bank.cell_terms[46].term_flops[0].value[8]``. The input's
  delay counts from an input register's clock pin
  (``u_input.prev_code[0]``, 251.4 ps), and the term flop, behind the
  term-bank branch gate and its own term gate, is clocked at 197.0 ps,
  54.4 ps before that register.
  The reset reaches the flop 393.2 ps after the input delay, through a
  buffer, an inverter, ``place468`` (BUFx3, 15 loads, 30.4 fF, 133.7 ps
  slew), a NOR2x2 at RVT (121.0 ps) and two buffers.
- Top setup over flops and memories (+43.9 ps):
  ``u_core_reset_sync/second_stage`` to ``u_output_bank/dac_sel[486]``,
  the core reset into the output bank. The synchronizer is clocked at
  514.6 ps (its late arrival) on the core branch, behind 11 balancing
  buffers, and the output register at 423.3 ps (its early arrival,
  behind the output gate), with 14.1 ps taken back as common path. The
  reset takes 614.6 ps from the synchronizer's clock pin to the
  register's input, through an inverter, 11 buffers and a NAND2. The path ``smp_valid`` to
  ``u_prefix/sample[117]``, whose loss on the first build was not traced,
  has +56.6 ps on this build.
- Reset recovery (+780.8 ps at SS): ``core_rst_n`` to
  ``u_core_reset_sync/second_stage``, under the 888.9 ps maximum delay
  that the constraints set on the reset input in both modes. The reset
  arrives in 106.7 ps: 79.6 ps to the output of
  ``port_buffer_core_rst_n`` (BUFx2, four loads, 15.3 fF) and 27.1 ps of
  wire from it to the synchronizer. The second stage, an SLVT flop, needs
  1.3 ps of recovery time. The first stage, an LVT flop on the same net with the
  same arrival, has a recovery time of -19.8 ps and keeps 801.9 ps. At FF
  the path arrives in 58.8 ps and keeps 832.2 ps, and the first stage
  keeps 843.4 ps. The second stage is LVT in the tree stage's database
  and SLVT after the first repair session that follows it; the top's worst
  flop paths start at its output.

Release 1.1's layouts and timing reports were not kept, and its records
give these margins as figures, not as paths. The causes of four losses
against 1.1 are therefore not traced: the lane's flops (16.0 ps), the
top's flops (9.9 ps), 30.5 ps of the 39.9 ps at the lane pins, and the
reset recovery (7.9, 6.4 and 7.1 ps at SS, TT and FF). The recovery
lost nearly the same time at all three corners, which fits a longer wire
better than a slower cell, but that was not checked against 1.1. This
build therefore misses the part of the 1.2 target that asks each such
loss to be explained.

What failed or was not checked
------------------------------

- The top's ``power_mw`` goal (62.0 mW) is missed at 63.91 mW on the
  first build and at 63.94 mW on the rebuild, and met at 41.91 mW on the
  build with gated memory clocks. That figure is the workload's mean; at
  full load the memories' clock power is unchanged by the gates.
- Flat skew is over the 1.2 target on the first build (61.6 ps); the
  later builds meet it (46.0 and 42.5 ps).
- The rebuild's sign-off ran without ``--record``, so both levels fail
  ``record`` on ``power_mw``, and the top fails ``levels`` on the lane's
  verdict.
- Four margins of the build with gated memory clocks lost more than 5 ps
  against 1.1 without a traced cause (section Margins against 1.1): the
  lane's setup over flops (+35.6 ps against +51.6), the top's setup over
  flops and memories (+43.9 against +53.8), 30.5 ps of the top's setup
  at the lane pins (+45.3 against +85.2), and the core reset's recovery
  (+780.8, +818.5 and +832.2 ps against +788.7, +824.9 and +839.3 at SS,
  TT and FF, which is also the top's and the flat shift figure). The
  build misses that part of the 1.2 setup and hold target. The lane's
  sign-off setup (+26.1 against +35.5) lost more than 5 ps with its cause
  given.
- On the first build, the top's margin over flops, memories and lane
  pins (+40.5 ps) lost more than 5 ps against 1.1, and the 7.9 ps lost on
  ``smp_valid`` was not traced; that path has +56.6 ps on the build with
  gated memory clocks.
- ``u_sram4``'s clock stands 87.8 ps early on the build with gated memory
  clocks, within the 20 ps window but 12.2 ps from its schedule, where
  the other memories stand within 6.5 ps.
- The hand-off was not run on the first build, nor its checks on the
  later builds. The top's floorplan check
  (``scripts/check_floorplan_top.tcl`` on the placed top) passed on the
  rebuild, with a channel of 10.51 um between each pair of lanes.
