Vidalia-DPC top, second pass
============================

This pass took the top from a new synthesis through floorplan, placement,
scan and a rebuilt clock tree. It answers the first pass, whose tree put
every flop 150 ps past the 600 ps insertion cap. Two changes came first:
each datapath bank got its own clock gate in the RTL, and the clock stage
was rewritten round locked trunk buffers. Figures are flow estimates at
the slow corner (SS, 0.63 V, 100 C) with placement parasitics unless a
row says otherwise.

Causes found in the first pass
------------------------------

The path reports of the first tree showed three causes:

* The ``clk_core`` mux, an AO22x2, drove the trunk directly. Its output
  slew was 170 ps and the first trunk buffer arrived at 192 ps.
* The single datapath gate had 938 registers in two fences at opposite
  ends of the spine. The tree builder centred its H-tree between them and
  took 245 ps below the gate's root buffer, with 73 ps slew at the middle
  levels.
* Trunk buffers added after placement were legalized up to 30 um away
  from their planned points, and balancing buffers up to 50 um.

What changed
------------

* RTL: ``u_prefix_gate`` (T1 and T2), ``u_pointer_gate`` and
  ``u_output_gate`` (T3) replace the single gate. The bench, the mutants
  and coverage pass as before.
* The mux drives one BUFx16f beside it. Every trunk and balancing buffer
  is locked on the free site nearest its planned point.
* Each gate moves to the middle of its own registers. Roots whose
  registers lie at both lane rows get a north and a south half buffer, and
  the builder starts from the halves.
* Gate feeds run down the channel and along the spine, since no
  horizontal layer is free over a lane. Clock nets route on M6 and M7.

Results at the clock tree stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow, estimated)
     - First pass
     - This pass
     - Target
   * - insertion, worst flop
     - 769 ps
     - 565 ps
     - 600 ps
   * - balanced clk_core latency
     - 716 ps
     - 509 ps
     -
   * - lane clock pins
     - 528 to 550 ps
     - 316 to 346 ps
     - 300 ps
   * - skew, top and lane flops
     - 102 ps
     - 110 ps
     - 100 ps
   * - memory offset
     - -98 to -114 ps
     - -89 to -115 ps
     - -100 within 20 ps
   * - hold buffers, share of cell area
     - 5.4%
     - 1.1%
     - under 10%
   * - SLVT, share of cells
     - 13.9%
     - 16.8%
     - at most 28%
   * - setup WNS after repair
     - -117 ps
     - -136 ps
     -

The skew figure adds the lane view's own spread, 139 to 219 ps from the
lane pin, to the spread of the lane pins. The lane's sign-off run read a
spread of 50 ps inside the lane, so the flat figure is expected lower, but
it has not been measured.

Open after the clock tree
-------------------------

* The worst setup paths run from ``smp_valid`` to T1 (-136 ps). After
  repair they carry two or three hold buffers (about 130 ps at the slow
  corner) behind an AND3x1, while the fast-corner hold slack at the same
  flop is 122 ps, so the buffers are not needed by the final tree.
* ``scan_out[0]`` to ``scan_out[3]`` miss their functional-mode budget of
  490 ps by about 50 ps. The chains end in lane 0, far from the south
  edge.
* The far south lanes' pins are 10 to 45 ps past the 300 ps trunk budget.

Global route
------------

Global routing of the same database gave 451,085 um of wire and no
overflow left after the extra iterations. Setup and hold were repaired
against the routes, except that hold repair was taken out of this stage:
in incremental mode it ran for over half an hour on 66 endpoints without
finishing a pass, and the run was stopped and restarted without it.

.. list-table::
   :header-rows: 1

   * - Figure (slow, global-route parasitics)
     - Clock tree stage
     - Global route
   * - insertion, worst flop
     - 565 ps
     - 575 ps
   * - lane clock pins
     - 316 to 346 ps
     - 319 to 356 ps
   * - skew, top and lane flops
     - 110 ps
     - 117 ps
   * - memory offset
     - -89 to -115 ps
     - -85 to -111 ps
   * - setup WNS, slow
     - -136 ps
     - -89 ps (``scan_out[3]``)
   * - hold WNS, fast
     - +6 ps
     - -21 ps (scan inputs of T3)

The hold misses are on shift paths into T3's scan inputs, which the
clock tree stage had met with its 8 ps margin. They are left to a timing
ECO on the routed database (``flow/vidalia_dpc/eco.tcl``, see below).

Detailed route, GDS and sign-off
--------------------------------

Detailed routing converged to 0 violations in 51 minutes at 8 threads
(about 22 GB). Fill and the GDS merge with the routed lane followed, and
``vidalia_dpc-final.png`` is drawn from the filled database.

``signoff run signoff/vidalia_dpc.toml`` was run on this GDS with every
check except drc, mutants and coverage (those two passed on the same RTL
in the CI function run), and drc in a run of its own. The checks that
passed: lock, design, bench, size, structure, equiv, rtl (after the AXI
bits and the lanes' scan inputs were listed, see below), gatesim,
crossings, rebuilt, lvs, grid, placement, corners, parasitics, power,
constrained, exceptions and sdc. The checks that fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -11.3 ps on ``scan_out[3]`` and one more chain output against
       the functional 490 ps budget; hold -7.2 ps (func, slow) on a scan
       input, up to -25.1 ps in shift mode on AXI and scan inputs
   * - clocks
     - 18 lockup latch clock pins at 97.7 ps slew at typical (limit 60)
   * - electrical
     - 37 pins over the 320 ps slew limit (worst 479 ps, on placement
       repair buffers in T3), and 108 ports with no port buffer

With the routed wires, setup reads -14 ps where global route read -89 ps.
The structure check first failed on ``axi_bresp[0]`` and ``axi_rresp[0]``
(constant, since only OKAY and SLVERR are answered) and on address bits
1:0 (ignored, as the interface specifies). Equivalence first failed on the
lanes' ``scan_in`` pins, which the stitching rewires through lockup
latches and which a lane reads only in shift. Both are now listed in the
configuration with their reasons.

The timing ECO stage (``flow/vidalia_dpc/eco.tcl``) fixed hold with 8
buffers and left setup at -14.4 ps on ``scan_out[3]``, but its detailed
routing rerouted the whole design (312,000 violations at 60% of the first
pass) and was stopped. It is not part of the flow yet.

Own checks on the final netlists
--------------------------------

The project's scripts ran on the netlists and parasitics that sign-off
exported for both levels (``make flat-timing clock-insertion
skew-schedule cell-mix scan-shift ir-total muted-power``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, slow
     - setup -60.2 ps (``smp_data[60]`` to T1, then ``scan_out[3]``
       -35.3 ps), hold +5.9 ps
   * - flat timing, func, fast
     - setup +98.8 ps, hold -7.2 ps
   * - flat timing, shift
     - setup passes at both corners, hold +9.7 ps slow and -2.6 ps fast
   * - insertion
     - 593.9 ps worst, at a lane 4 flop (cap 600 ps)
   * - skew over 24,307 ``clk_core`` flops
     - 146.6 ps (limit 100), from 447.3 ps at ``u_prefix/offset[12]``
   * - memory schedule
     - -147 to -171 ps against -100 ps within 20 (all eight miss)
   * - hold buffers, SLVT, cells
     - 2.77% of cell area, 15.9% SLVT, 123,710 placed cells (69.5% of
       the 178,000 estimate)
   * - static drop, lane plus top
     - 1.11% on VDD and 0.97% on VSS (limit 3%)
   * - muted standard-cell power, final netlists
     - 11.48 mW muted against 67.86 mW full load, 16.92% (limit 15%)
   * - scan shift, final netlists
     - every chain shifts: 32 top chains through 24,508 scan flops, 4
       lane chains through 2,917

The flat balanced latency is 551 ps, where the clock stage estimated
509 ps, and the memories are clocked about 15 ps earlier than estimated.
The stage counts a lane as its pin plus the midpoint of the view's
shortest and longest clock paths (179 ps), while the lane's own sign-off
run read 206 to 256 ps inside the lane. The lane flops are therefore
likely about 50 ps later than the stage assumed, which would explain most
of the skew miss and the memory schedule miss. This was read from the
figures and not yet measured flop by flop. The next pass should take the
lane's mean flop latency from its routed clock report, not from the view.
