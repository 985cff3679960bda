Vidalia-DPC, fourth pass
========================

This pass rebuilt the lane with a gate on its term-write clock branch and
the top from floorplan to GDS with the flow at commits 8b16cb3 and
1c22f2a, and ran ``signoff`` on both levels and the own checks. It answers
the third pass, whose top sign-off missed on setup (reset fanout into the
output bank), shift-mode hold at the sample inputs, lockup latch clock slew
and ``scan_mode`` slew, and whose own checks missed on flat setup and muted
power. Flow figures are at the slow corner (SS, 0.63 V, 100 C) unless a row
says otherwise.

Causes found in the third pass
------------------------------

* Muted power: the lane's 192 term gates and the 63 tree buffers that feed
  them ran at full rate while muted (Muted power: where it goes).
* Flat setup (-13.7 ps, ``cfg_wdata`` into a lane's term write register):
  the lane views give their input pins no slew limit, so repair left the
  broadcast nets to the lanes alone. One reached its lane pin with 917 ps
  of slew and 307 ps of wire delay; the lane view's setup table clamps
  such a slew, so the top read that path +144.8 ps and flat timing -13.7.
* Shift-mode hold at the sample inputs (-15.0 ps at fast): ``clk_scan``
  entered on the south edge and crossed the die to the root muxes, about
  75 ps more insertion than ``clk_core``. Sign-off references the input
  delay to one register's clock with no reconvergence credit, so the
  longer path's on-chip variation cost 17 ps against functional mode.
  ``scan_mode`` took the same long wire and broke the slew limit at the
  muxes (365 ps).
* The legalizer moves a cell of no group out of every fence, inclusive or
  not. Every repair and hold buffer that the flow added inside a bank was
  pushed out by up to 110 um, after repair had timed it in place. At the
  clock stage of this pass that cost the sample paths up to 97 ps.
* Hold repair put one buffer at the root of ``smp_valid``'s 129-register
  tree for 2.5 ps on three registers, 70 ps of setup on every sample path.
* The lane lockup latches hung on the lane trunk net at the far end of a
  wire from the lane pin (62.3 ps of clock slew at typical).

What changed
------------

* Lane RTL: ``u_term_bank/u_branch_gate`` on the ungated lane clock feeds
  the term gates, open for a registered write or in reset (specification,
  Clocking; design review case 17).
* Top pins: ``clk_scan`` and ``scan_mode`` on the north edge beside the
  other clocks.
* Top flow: a 200 ps slew limit on every pin, in the flow only; new cells
  join the fence they stand in before every legalization; sample-input
  hold repaired register by register with the sample cone kept out of the
  general hold repair; one more setup repair on the legal placement at the
  clock stage; a clock stage of its own for each lane's lockup latches.

Results
-------

Lane figures come from its sign-off run on the rebuilt lane (SIGNOFF PASS,
27 checks, after its figures were renewed with ``--record``); top figures
from the routed top, its sign-off run and the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
     - Target
   * - lane sign-off
     - PASS
     - PASS
     - PASS
   * - lane setup / hold WNS
     - +15.7 / +4.3 ps
     - +35.0 / +5.2 ps
     - 0
   * - lane power on the workload
     - 1.82 mW
     - 1.14 mW
     -
   * - lane clock pin to flop, slow (flow, routed)
     - 208.0 to 258.9 ps
     - 219.6 to 254.4 ps
     - 270 ps
   * - lane clock pins from the port (flow, routed)
     - 270 to 290 ps
     - 261.9 to 287.2 ps
     - 300 ps
   * - top setup WNS at the clock stage
     - -33.1 ps (clean rebuild)
     - 0.0 ps (10 ps margin)
     - -
   * - top setup WNS at global route, after repair
     - -44.1 ps
     - -52.1 ps (see below)
     - -
   * - detailed route
     - 32 min, 0 violations
     - 43 min, 0 violations
     -
   * - top sign-off, setup
     - -8.7 ps
     - met in both modes at every corner
     - 0
   * - top sign-off, hold
     - -15.0 ps (shift, fast)
     - -3.0 ps on 14 sample registers (func, fast); -0.5 ps on 3 (shift, fast)
     - 0
   * - clock-pin slew misses, sign-off
     - 4 pins, 62.3 ps
     - none
     - 60 ps
   * - data slew misses, sign-off
     - 5 pins, 365 ps
     - none
     - 320 ps
   * - ports without a buffer
     - 0
     - 1 (``clk_scan``, now beside the two muxes that it feeds)
     - 0
   * - flat setup / hold WNS, worst mode and corner
     - -13.7 / +3.0 ps
     - met / +4.5 ps
     - 0
   * - insertion, flat at slow
     - 547.7 ps
     - 542.8 ps
     - 600 ps
   * - clk_core skew, flat at slow
     - 70.5 ps
     - 64.1 ps
     - 100 ps
   * - memory clock offset from the balanced latency, flat
     - -97.5 to -117.9 ps
     - -96.3 to -109.3 ps
     - -100 within 20 ps
   * - hold buffers, all levels
     - 2.79%
     - 2.32%
     - 10%
   * - SLVT share, all levels
     - 15.84%
     - 17.79%
     - 28%
   * - muted standard-cell power, share of full load
     - 17.06%
     - 11.32% (7.29 of 64.37 mW)
     - 15%
   * - placed cells, all levels
     - 124,059
     - 123,752
     - 178,000 estimated

Sign-off of the top
-------------------

``signoff run signoff/vidalia_dpc.toml -j 8`` on the routed top, every check
in one run including drc (68 minutes). Its summary lines, and the lines of
each check that did not pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  placement    4 of 4 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  grid         7 of 7 items passed, 1392 s
   PASS  crossings    3 of 3 items passed, 1439 s
   PASS  power        4 of 4 items passed, 2236 s
   PASS  parasitics   3 of 3 items passed, 2384 s
   OPEN  electrical   12 of 13 items passed, 2384 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan [open: third pass: slew at slow (limit 320 ps) up to 365 ps on 4 pins of the scan_mode net at the clock muxes, whi
   OPEN  slack        40 of 42 items passed, 2384 s
           fail hold/func/FF: -0.003038 ns (at least 0), smp_data[54] to u_prefix/sample[54]$_DFF_P_/D; 14 of 5020 endpoints miss, by 0.01555 ns in all [open: third pass, sign-off on the routed top: setu
           fail hold/shift/FF: -0.000535 ns (at least 0), smp_data[54] to u_prefix/sample[54]$_DFF_P_/D; 3 of 5020 endpoints miss, by 0.000817 ns in all [open: third pass, sign-off on the routed top: set
   PASS  corners      11 of 11 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 2540 s
   FAIL  clocks       13 of 14 items passed, 2609 s
           fail pending/*: nothing fails under the pending row vidalia_dpc:clocks: remove the row
   PASS  exceptions   3 of 3 items passed, 2609 s
   PASS  constrained  19 of 19 items passed, 2609 s
   PASS  sdc          22 of 22 items passed, 2610 s
   PASS  macros       11 of 11 items passed, 2722 s
   PASS  ir           2 of 2 items passed, 3944 s
   PASS  routing      6 of 6 items passed, 4057 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vidalia_dpc (not signed off): 27 passed; failed: clocks; open: slack, electrical, record; not applicable: frozen, antenna, faults

``clocks`` failed only because ``signoff/pending`` still held a row for it
from the third pass ("nothing fails under the pending row"); every clock
item passed, and the row is removed.

Own checks
----------

``make flat-timing clock-insertion skew-schedule cell-mix muted-power
scan-shift`` and then ``make ir-total`` on the final netlists and the
sign-off parasitics of both levels. Every check passes:

* flat timing, setup and hold in both modes at the slow and fast corners
  (worst hold +4.5 ps, functional mode, fast corner);
* insertion 542.8 ps, clk_core skew 64.1 ps, memory offsets -96.3 to
  -109.3 ps from a balanced latency of 515.1 ps;
* hold buffers 2.32% of cell area, SLVT 17.79% of 123,752 cells;
* muted standard-cell power 7.29 mW, 11.32% of the 64.37 mW full load
  (third pass 17.06%);
* IR drop VDD 1.066% (lane 0.109 + top 0.957), VSS 0.987%;
* every scan chain of both levels shifts.

Open after this pass
--------------------

Flow changes for the two top items were made after the sign-off run
(commit after 85050ce) and taken only to global route in the development
build: ``clk_scan`` gets an LVT buffer at its port (206 ports buffered at
the clock stage), and the sample registers keep 15 ps of hold at routing.
At global route after repair, read on the global routes, the sample
registers' worst hold at fast was +15.1 ps and their worst setup at slow
+10.1 ps; the worst setup, -60.8 ps, ended at the scan input of
``u_output_bank/dac_sel[34]``, timed only because the flow frees
``scan_en``. Neither change has been routed or signed off.

* Hold at the fast corner on 14 sample registers, -3.0 ps at worst. The
  flow met its 5 ps margin at global route and read -2.5 ps after detailed
  routing, so these registers need more margin in the flow or a working
  timing ECO; the ECO stage still jumps to tens of thousands of routing
  violations and is not part of ``make``.
* ``clk_scan`` has no buffer at its port. The flow buffers no clock port,
  and on the south edge its long route had carried wire buffers.
* The record row of the top waits for a passing run.
* At global route the flow's worst setup paths (-52.1 ps after repair in
  the signed-off build) end at scan inputs of output-bank registers in
  functional mode, which the flow times with ``scan_en`` free and sign-off
  does not; in that build this was read on placement estimates of the
  global-route database, and in the later global-route check on its routes.
* The fourth pass ran once, in the development build; it has not been run
  from a clean checkout. The clean-checkout run at 3f81866 reproduced the
  lane of the third pass exactly (+17.0 / +3.8 ps) and its top differed
  from the third pass's (setup met, hold -14.8 ps in shift mode, no slew
  misses), so the top flow is not repeatable between builds.
