Vidalia-DPC, memory clock trim trial on the fifth pass
=====================================================

The timing ECO's memory clock step (``ECO_STEP=clock`` in
``flow/vidalia_dpc/eco.tcl``, commit 41cef8f) was run by hand on the
fifth pass's clean routed top (``5_route.odb`` of the clean checkout of
b5409f9), with 4 threads on 2026-12-25, followed by every other ECO
session in the order of ``make top-eco``, then ``make top-final
top-handoff`` with the flow of commit b2015ec (which differs from 41cef8f
in the ECO and in the removed ``optimize_mirroring`` calls of earlier
stages only; neither fill nor stream reads them). Sign-off was run on the
result with ``--only timing`` (own output folder), and three own checks on
sign-off's netlist and parasitics. The full sign-off (drc, lvs, power and
the rest) was not run on this database.

Why
---

The memory branches are built at the tree stage in whole buffer stages of
about 30 ps, so each can stand up to 15 ps from its scheduled offset, and
routing moved the offsets by up to 13 ps more. In the fifth pass
``u_sram4`` read -90.6 ps at the tree stage, -88.0 ps at global route and
-75.4 ps routed (flat timing -74.1 ps), against -100 +- 20 ps. The clock
step measures each routed offset at the slow corner, as the tree stage and
the final report do, and swaps the flavour of the buffers that serve that
memory alone: a late memory takes faster flavours, an early one slower,
one buffer at a time from the memory back, each kept only when the offset
comes nearer. No wire and no other clock pin changes.

Clock step (``eco:`` lines of its log)::

   eco: u_sram0 clock offset -115.9 -> -99.4 ps (intended -100.0, 3 branch buffers)
   eco: u_sram1 clock offset -106.0 -> -98.4 ps (intended -100.0, 5 branch buffers)
   eco: u_sram2 clock offset -103.2 -> -103.2 ps (intended -100.0, 5 branch buffers)
   eco: u_sram3 clock offset -107.7 -> -100.1 ps (intended -100.0, 3 branch buffers)
   eco: u_sram4 clock offset -75.4 -> -100.1 ps (intended -100.0, 6 branch buffers)
   eco: u_sram5 clock offset -92.4 -> -102.0 ps (intended -100.0, 7 branch buffers)
   eco: u_sram6 clock offset -101.1 -> -101.1 ps (intended -100.0, 7 branch buffers)
   eco: u_sram7 clock offset -114.6 -> -98.2 ps (intended -100.0, 5 branch buffers)
   eco: 10 memory clock buffers swapped

``u_sram4`` took five ``BUFx4`` swaps from LVT to SLVT; ``u_sram0``,
``u_sram1``, ``u_sram3`` and ``u_sram7`` one each from LVT to RVT, and
``u_sram5`` one to SLVT. ``u_sram2`` and ``u_sram6`` stood within the 3 ps
tolerance already.

The hold sessions after it gave the figures of the ECO without the trim:
functional mode at the fast corner -5.7 ps before, +1.1 ps after, 231
swaps; no swap in any other session and none undone.

Results
-------

Sign-off, ``--only timing`` (8 checks passed, PARTIAL by design of the
option)::

   figures: period_ns=0.88889 setup_slack_ns=0 hold_slack_ns=0.001087 timed_endpoints=11378 exceptions=12 excepted_endpoints=24 max_delays_ns=2.6667

Own checks on sign-off's netlist and parasitics of this database:

- skew schedule: PASS, offsets -96.9 to -101.9 ps (``u_sram4`` -98.8 ps;
  before the trim -74.1 ps, a miss), balanced latency 511.5 ps over 24,307
  clk_core flops.
- flat timing: PASS in both modes at both corners; functional hold at the
  fast corner +3.1 ps, at the slow corner +22.8 ps; shift hold +11.0 ps
  (fast) and +34.7 ps (slow); functional setup 0.0 ps at a borrowing latch.
- clock insertion: PASS, at most 544.2 ps, clk_core skew outside the
  scheduled groups 62.4 ps (the figures before the trim).

This database is a trial; the release run of commit 41cef8f, from a clean
checkout, is the record that counts.
