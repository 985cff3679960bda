Vidalia-DPC top, third pass
===========================

This pass rebuilt the top from synthesis to GDS with the flow at commits
beb8751 to f8e92c0 and the RTL of the freeze, and ran ``signoff`` and the
own checks on the result. It answers the second pass, whose sign-off and
own checks missed on skew, the memory clock schedule, lockup latch clock
slew, slew on long repair nets, port buffers and the functional
``scan_out`` budget. Flow figures are at the slow corner (SS, 0.63 V,
100 C) unless a row says otherwise.

Causes found in the second pass
-------------------------------

* The lane views that the top reads were written after an extraction that
  the timer never saw, so they carried no wire delay. Their clock tree
  paths read 139 to 219 ps, against 178 to 238 ps with the lane's
  hand-off SPEF. The top's own sign-off timed the lane boundary with the
  same views, so its figures at that boundary were optimistic.
* The clock stage counted a lane as its pin plus the midpoint of those
  paths (179 ps). Flat timing read 231 ps from the lane's first clock
  buffer to the mean of its flops, so the lanes sat 50 ps late against
  the top flops and the memories 50 ps early against the balanced
  latency.
* The south lane chains placed two trunk buffers a micron apart, which
  cost those lanes 30 ps.
* The lane lockup latches hang far from their clock's leaves, and the
  builder put them on upper branches.
* Repair met slew against estimates that extraction beat by up to 50%,
  and the top flow buffered no ports.

What changed
------------

* Lane views read the lane's hand-off parasitics. The lane's mean flop
  latency is measured on the routed lane behind the trunk's port buffer
  (233.7 ps, ``dpc_lane_slow.latency``) and the tree balances to it.
* Trunk step points within half a step of a chain's end are dropped.
* Lane lockup latches are clocked from their lane's trunk net.
* Ports that meet logic get a buffer at the pin (241 at the clock stage).
* Repair keeps 30% slew and 20% capacitance margin. The AXI and scan
  inputs carry a flow-only 35 ps minimum delay for shift-mode hold.
* Hold is repaired at global route too, with one congestion iteration of
  the incremental router (7 buffers, seconds, where the second pass gave
  up after half an hour).
* ``scan_out`` has a 200 ps functional output budget, since nothing
  samples it in that mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
     - Target
   * - lane clock pins, flow after routing
     - 316 to 356 ps
     - 270 to 290 ps
     - 300 ps
   * - insertion, flat at slow
     - 593.9 ps
     - 547.7 ps
     - 600 ps
   * - clk_core skew, flat at slow
     - 146.6 ps
     - 70.5 ps
     - 100 ps
   * - memory clock offset from the balanced latency, flat
     - -147 to -171 ps
     - -97.5 to -117.9 ps
     - -100 within 20 ps
   * - setup WNS at placement, ideal clocks
     - -10.9 ps
     - +4.6 ps
     -
   * - setup WNS at global route
     - -89.3 ps
     - -44.1 ps
     -
   * - hold WNS at global route, fast
     - -20.6 ps
     - +2.2 ps
     -
   * - detailed route
     - 51 min, 0 violations
     - 32 min, 0 violations
     -
   * - top setup / hold WNS, sign-off
     - -11.3 / -25.1 ps
     - -8.7 / -15.0 ps
     - 0
   * - flat setup / hold WNS
     - -60.2 / -7.2 ps
     - -13.7 / +3.0 ps
     - 0
   * - clock-pin slew misses, sign-off
     - 18 pins, 97.7 ps
     - 4 pins, 62.3 ps
     - 60 ps
   * - data slew misses, sign-off
     - 37 pins, 479 ps
     - 5 pins, 365 ps
     - 320 ps
   * - ports without a buffer
     - 108
     - 0
     - 0
   * - hold buffers, all levels
     - 2.77%
     - 2.79%
     - 10%
   * - SLVT share, all levels
     - 15.9%
     - 15.84%
     - 28%
   * - static IR drop, both levels added (VDD / VSS)
     - 1.11 / 0.97%
     - 1.11 / 1.01%
     - 3%
   * - muted standard-cell power, share of full load
     - 16.92%
     - 17.06%
     - 15%
   * - placed cells, all levels
     - 123,710
     - 124,059
     - 178,000 estimated

Sign-off of the top
-------------------

``signoff run signoff/vidalia_dpc.toml -j 8`` on the routed top, every
check in one run including drc (76 minutes; SIGNOFF OPEN, 27 passed,
open: slack, clocks, electrical, record):

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_core_clock_mux/u_select/A 0.365 ns (at most 0.32)
    OPEN  slack        39 of 42 items passed
            fail setup/func/SS: -0.008666 ns, u_core_reset_sync/second_stage$_DFF_PN0_/QN to u_output_bank/dac_bin[79]$_SDFF_PN0_/D; 2 of 5022 endpoints miss
            fail hold/shift/FF: -0.014969 ns, smp_valid to u_prefix/sample[54]$_DFF_P_/D; 54 of 5022 endpoints miss
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 62.297 ps (at most 60), scan_lockup_10_lane/CLK; 4 of 1218 pins over

The full check list is in ``vidalia_dpc-signoff-excerpt.txt``.

Own checks
----------

The own checks ran target by target with ``make`` on the exported
netlists and parasitics of that run: clock insertion, skew schedule, flat
timing, cell mix, scan shift and muted power as soon as the parasitics
were written, and the IR total once the run had ended. All pass except
flat setup (-13.7 ps in functional mode at the slow corner) and muted
power (17.06%).

What stays open, and why
------------------------

* Setup -8.7 ps: the core reset synchronizer's second stage reaches the
  output bank's 610 flops through a buffer tree across the spine. A
  second synchronizer copy at
  the east end, or useful skew at that stage, is the next step.
* Shift-mode hold on the sample inputs: in shift mode the sample ports
  are timed against the mean arrival of ``clk_scan`` over both trees,
  which the flow does not load. The flow-only minimum delay that fixed
  the AXI and scan inputs was left off the sample inputs, because their
  functional setup has no room for more hold buffers. They need an ECO
  at the fast corner in shift mode, and the ECO stage does not converge
  yet. On the second-pass database its detailed route jumped from 0 to
  104,468 violations between 10% and 20% of the first pass. A plain
  detailed route of the unchanged third-pass database, with no ECO, read
  0, 9 and 18 violations at 10%, 20% and 30% (stopped there), so the jump
  comes from what the ECO does to the database, not from the router alone.
* The ``scan_mode`` net: the functional constraints hold it at 0, so
  repair left its long wire to the clock muxes alone (4 pins at up to
  365 ps). The flow must free it for repair, as it frees ``scan_en``. One
  repair buffer input in the output bank (``place6295``) reads 329 ps;
  its net was not looked at yet.
* Four lane latch clock pins at 62.3 ps: the latch shares the trunk
  net in front of its lane's balancing stages.
* Muted power: see ``muted-power-analysis.rst``.

Clean-checkout run
------------------

``make signoff`` ran from a fresh clone at commit 9dadfab with an empty
build folder. The lane went from synthesis to GDS in 73 minutes and
passed ``signoff`` (SIGNOFF PASS, 27 checks, record within 2% of
``signoff.csv``). Its cell area equals the committed build's
(2,582.2 um2), but its slack does not: setup +17.0 ps and hold +3.8 ps
against +15.7 and +4.3 ps, so the lane's routing is not bit-identical
between the two builds at eight threads. The top reached 40% of its detailed route and was then
stopped by a termination signal sent to it in error, as a development
routing process with the same command line was being stopped, so the
top's sign-off and the own checks of that run did not run. It was not restarted, because a whole run takes
about four and a half hours. That run also used the view writer with the
missing lane wires.
