Vidalia-DPC, sixth pass
=======================

This pass ran a whole ``make signoff`` from a clean checkout of commit
41cef8f, which added the memory clock trim to the timing ECO and took
``optimize_mirroring`` out of every stage, and then added the ECO's slew
step that the run called for. Figures are at the slow corner (SS) for
setup and the fast corner (FF) for hold unless a line says otherwise.

Runs
----

* Clean checkout of commit 41cef8f, ``make signoff`` into an empty build
  folder, 12:21 to 16:20 UTC on 2026-12-25 (3 h 58 min); excerpt in
  ``runs/release-41cef8f-excerpt.txt``.
* A second build of the same commit in another checkout folder, pinned to
  four cores at the same thread counts: the lane to GDS, the top to
  detailed routing, where it was stopped to free memory; later routed
  again and taken through ``make top-eco`` at commit 54c3fe5.
* The clean checkout's build (copied whole) with the ECO's slew step of
  commit 72a7e24 run on its ECO output, then fill, GDS, hand-off, sign-off
  and every own check with the flow at commit 72a7e24. The steps before
  the slew step were not run again: their code is the same at both
  commits, and the copied ``5_eco.odb`` is their output.

What the clean checkout gave
----------------------------

* Lane: SIGNOFF PASS, 27 checks; setup +35.5 ps, hold +5.0 ps.
* Top: SIGNOFF FAIL, 30 checks passed, ``electrical`` failed on one pin:
  the scan input of ``u_output_bank/dac_sel[4]``, 401 ps of slew at SS
  against the scan flop's 320 ps limit (397 ps at TT and FF), in both modes.
  Setup met in both modes (0 ps at a borrowing latch), hold at FF +4.7 ps
  in functional mode and +4.2 ps in shift mode; drc, lvs, routing, clocks,
  power and IR passed.
* Own checks: all passed. Flat hold +5.0 ps (functional, FF); insertion
  536.1 ps; skew 57.6 ps; memory clock offsets within the schedule (worst
  group figure -97.4 ps); hold buffers 2.33%; SLVT 17.77%; 123,856 cells
  over all levels; muted power 11.30%; IR 1.063% (VDD) and 0.988% (VSS);
  scan shift through every chain of both levels.
* The ECO's clock step moved four memory clocks (``u_sram0`` -111.6 to
  -95.2 ps, ``u_sram3`` -105.2 to -97.5, ``u_sram4`` -93.4 to -103.0,
  ``u_sram7`` -114.6 to -98.1); the hold sessions swapped one cell (shift
  mode, FF: +3.6 to +4.2 ps), since functional hold at FF already stood at
  +4.0 ps.

Causes found
------------

* The slew miss: repair at global route rebuffered the net from
  ``scan_in[12]`` (``wire11238`` at the south edge, ``wire11237`` 50 um
  north of it) and left the last buffer 330 um from the flop. The flow's
  repair reads slew on global-route estimates only, and nothing after
  detailed routing looked at slew: the flow's own extraction of the routed
  top reads 398 ps at that pin too. The ECO's slew step now buffers every
  load pin over 288 ps (10% under the limit) halfway along the net, and
  routes the changed nets again.
* Repeatability: without ``optimize_mirroring`` the two builds of 41cef8f
  gave equal DEF at every lane stage, byte-equal lane GDS, and equal top
  DEF after floorplan, placement, scan, clock tree and global route. The
  second build's top, stopped in detailed routing at first, was routed and
  taken through ``make top-eco`` at commit 54c3fe5 (the same route stage;
  the ECO of 72a7e24 with comments changed): its routed DEF equals the
  clean build's, its ECO chose the same swaps and clock trims, and its
  ECO output after the slew step has DEF equal to the database signed off
  below, which was made by running the slew step by hand. Fill, GDS and
  sign-off were not repeated on it.

The slew step on the clean build
--------------------------------

One buffer (``eco_slew_buffer_0``, ``BUFx12f_ASAP7_75t_L``) was placed
halfway and legalized alone (0.1 um of displacement). The detailed router,
started on the routed database after the incremental global route, routed
every net of the top again from the global routes: 69 violations after
its first iteration (17.5 min), 27 after the second (13.8 min), none after
the fourth; the session took 34 minutes with 8 threads and peaked at
20 GB. So the top's wires after this step are a new detailed route, and
the hold swaps made before it were not timed again on them by the ECO;
sign-off judged them. The flow's extraction after it found no pin over
288 ps.

Sign-off of the result: SIGNOFF PASS vidalia_dpc, 31 checks (record within
2% of the recorded row). Setup met in both modes (0 ps at a borrowing
latch), hold +5.1 ps in functional mode and +4.6 ps in shift mode at FF;
electrical 13 of 13; drc 0 violations; IR 0.954% (the top's own share).

Own checks on it (``make own-checks``):

- flat timing: PASS in both modes at both corners; functional hold +5.0 ps
  at FF and +23.8 ps at SS, shift hold +11.2 ps (FF) and +34.7 ps (SS),
  functional setup 0 ps at a borrowing latch (+26.8 ps at FF).
- clock insertion: PASS, at most 536.1 ps; clk_core skew 57.6 ps.
- skew schedule: PASS, memory offsets -94.2 to -101.7 ps against -100 +-
  20 ps, balanced latency 508.5 ps.
- cell mix: PASS, hold buffers 2.33% of cell area, SLVT 17.77% (lane
  18.08%, top 14.26%), 123,857 cells over all levels.
- muted power: PASS, 11.30% (7.272 of 64.345 mW).
- IR drop, lane and top added: PASS, VDD 1.063%, VSS 0.988%.
- scan shift: PASS, every chain of both levels (2,917 lane flops, 24,508
  over the top).

Each equals the clean build's own figure (``runs/release-41cef8f-excerpt.txt``)
but for one cell more (the slew buffer) and 0.0004 mW of full-load power.

Not done
--------

* No whole clean-checkout ``make signoff`` of commit 72a7e24 (with the
  slew step) was run; the pass above reused the clean build of 41cef8f up
  to its ECO output.
* Fill, GDS and sign-off of the second build were not run (see above).

Pictures
--------

``runs/dpc_lane.png`` (the clean build's lane, ``make lane-picture``),
``runs/vidalia_dpc-placed.png`` (its top placement) and
``runs/vidalia_dpc-final.png`` (its top after the slew step, filled; ``make
top-picture``) were drawn from this pass's build.

A mistake during the sign-off run
---------------------------------

To redraw the placement picture, ``make -B runs/vidalia_dpc-placed.png``
was run in the sign-off run's checkout at 16:07 UTC; ``-B`` remakes every
prerequisite, so it built the lane again to its views and the top again to
placement in the build folder that sign-off was reading (until 17:09).
The rebuilt files were equal to the ones they replaced: the lane's GDS,
final DEF, views, hand-off netlist byte for byte, the top's synthesized
netlist but for its source paths, and the DEF of its floorplan and
placement. The routed, ECO'd and final top files were not rebuilt. So
sign-off and the own checks read the same content. That a check read a
file while it was being rewritten is not ruled out; nothing speaks against
it but that every check passed with figures close to the clean build's.
The rebuild also made a third build of the lane at 41cef8f, equal to the
other two.
