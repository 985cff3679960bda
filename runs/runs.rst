Runs
====

Every run that reached a stage and decided something, in order. Setup is
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with
5% OCV and the specified uncertainty. Figures before the final row of
each level are the flow's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 10 8 16

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
   * - lane trial placement
     - placement, ideal clocks
     - +67.6
     - 0
     - -0.4
     - 0
     - n/a
     - 2,279 (cells)
   * - lane first pass (``dpc_lane-first-pass``)
     - GDS, sign-off
     - +7.1
     - 0
     - +3.2
     - 0
     - 0
     - 2,553 (cells), 4,668 die
   * - lane clean rebuild (``dpc_lane-signoff``)
     - GDS, SIGNOFF PASS
     - +15.7
     - 0
     - +4.3
     - 0
     - 0
     - 2,582 (cells), 4,668 die
   * - top placement on the routed lane views (``placement``)
     - placement, ideal clocks
     - +1.1
     - 0
     - +41.5
     - 0
     - n/a
     - 109,196 die
   * - top first pass (``vidalia_dpc-first-pass``)
     - global route
     - -75.4
     - -1,211
     - +4.1
     - 0
     - not run
     - 1,317 (cells), 109,196 die
   * - top second placement, a gate per bank (``placement``)
     - placement, ideal clocks
     - -10.9
     - -18.6
     - +41.1
     - 0
     - n/a
     - 109,196 die
   * - top second pass (``vidalia_dpc-second-pass``)
     - global route
     - -89.3
     - -466
     - -20.6
     - 0
     - not run
     - 1,182 (cells), 109,196 die
   * - lane from a clean checkout (``vidalia_dpc-third-pass``)
     - GDS, SIGNOFF PASS
     - +17.0
     - 0
     - +3.8
     - 0
     - 0
     - 4,668 die
   * - top third pass (``vidalia_dpc-third-pass``)
     - GDS, sign-off
     - -8.7
     - -10.3
     - -15.0 (shift)
     - 0
     - 0
     - 1,241 (cells), 109,196 die
   * - clean-checkout ``make signoff`` at 3f81866 (``release-3f81866-excerpt.txt``)
     - GDS, sign-off at both levels
     - lane +17.0; top met
     - 0
     - lane +3.8; top -14.8 (shift)
     - 0
     - 0
     - 1,228 (top cells), 109,196 die
   * - lane with the term branch gate (``vidalia_dpc-fourth-pass``)
     - GDS, SIGNOFF PASS
     - +35.0
     - 0
     - +5.2
     - 0
     - 0
     - 2,567 (cells), 4,666 die
   * - top fourth pass (``vidalia_dpc-fourth-pass``)
     - GDS, sign-off
     - met
     - 0
     - -3.0
     - 0
     - 0
     - 1,345 (cells), 109,196 die
   * - top fifth pass, clean checkout of b5409f9 (``vidalia_dpc-fifth-pass``)
     - GDS, sign-off
     - met
     - 0
     - -5.7
     - 0
     - 0
     - 109,182 die
   * - top fifth pass, the same top after the timing ECO (``vidalia_dpc-fifth-pass``)
     - GDS, sign-off, SIGNOFF PASS
     - met
     - 0
     - +1.1
     - 0
     - 0
     - 1,360.5 (cells), 109,182 die
   * - the same routed top with the memory clock trim (``vidalia_dpc-clock-trim-trial``)
     - GDS, sign-off timing only
     - met
     - 0
     - +1.1
     - 0
     - not run
     - 109,182 die
   * - lane sixth pass, clean checkout of 41cef8f (``vidalia_dpc-sixth-pass``)
     - GDS, SIGNOFF PASS
     - +35.5
     - 0
     - +5.0
     - 0
     - 0
     - 2,567 (cells), 4,666 die
   * - top sixth pass, clean checkout of 41cef8f, with the ECO's clock trim (``vidalia_dpc-sixth-pass``)
     - GDS, sign-off (FAIL: one pin's slew)
     - met
     - 0
     - +4.2
     - 0
     - 0
     - 1,358.9 (cells), 109,182 die
   * - the same top after the ECO's slew step (``vidalia_dpc-sixth-pass``)
     - GDS, SIGNOFF PASS
     - met
     - 0
     - +4.6
     - 0
     - 0
     - 1,359.2 (cells), 109,182 die
   * - lane, release run of d30de88 from a clean checkout (``vidalia_dpc-release``)
     - GDS, SIGNOFF PASS
     - +35.5
     - 0
     - +5.0
     - 0
     - 0
     - 2,567 (cells), 4,666 die
   * - top, release run of d30de88 from a clean checkout, ECO clock trim and slew step included (``vidalia_dpc-release``)
     - GDS, SIGNOFF PASS
     - met
     - 0
     - +4.6
     - 0
     - 0
     - 1,359.2 (cells), 109,182 die
   * - lane, release run of d7a5197 from a clean checkout (``vidalia_dpc-closure``)
     - GDS, SIGNOFF PASS
     - +35.5
     - 0
     - +5.0
     - 0
     - 0
     - 2,567 (cells), 4,666 die
   * - top, release run of d7a5197 from a clean checkout, no ECO swap or slew buffer (``vidalia_dpc-closure``)
     - GDS, SIGNOFF PASS
     - met (0 ps at a borrowing latch)
     - 0
     - +5.3
     - 0
     - 0
     - 1,359.2 (cells), 109,182 die
   * - lane, release 1.0: release run of dac716d from a clean checkout, layout equal to d7a5197's (``vidalia_dpc-release-1.0``)
     - GDS, SIGNOFF PASS, also with ``--release``
     - +35.5
     - 0
     - +5.0
     - 0
     - 0
     - 2,567 (cells), 4,666 die
   * - top, release 1.0: release run of dac716d from a clean checkout, layout equal to d7a5197's, hand-off read back (``vidalia_dpc-release-1.0``)
     - GDS, SIGNOFF PASS, also with ``--release``
     - met (0 ps at a borrowing latch)
     - 0
     - +5.3
     - 0
     - 0
     - 1,359.2 (cells), 109,182 die
   * - top, release 1.1 ECO on a development build (copy of the 1.0 release build), fourth layout (``vidalia_dpc-eco1-dev``)
     - GDS, sign-off passes every check but ``record``
     - met (0 ps at a borrowing latch)
     - 0
     - +5.3
     - 0
     - 0
     - 1,368.7 (cells), 109,182 die
   * - lane, release 1.1: release run of 04c7a6b from a clean checkout, GDS equal to release 1.0's (``vidalia_dpc-release-1.1``)
     - GDS, SIGNOFF PASS, also with ``--release``
     - +35.5
     - 0
     - +5.0
     - 0
     - 0
     - 2,567 (cells), 4,666 die
   * - 1.0 top, rebuilt in the release run of 04c7a6b, GDS equal to release 1.0's (``vidalia_dpc-release-1.1``)
     - GDS, SIGNOFF PASS
     - met (0 ps at a borrowing latch)
     - 0
     - +5.3
     - 0
     - 0
     - 1,359.2 (cells), 109,182 die
   * - ECO top, release 1.1: release run of 04c7a6b, layout equal to the development build's, hand-off read back (``vidalia_dpc-release-1.1``)
     - GDS, SIGNOFF PASS, also with ``--release``
     - met (0 ps at a borrowing latch)
     - 0
     - +5.3
     - 0
     - 0
     - 1,368.7 (cells), 109,182 die
   * - lane, release 1.2 first development build of c027cd2 (``vidalia_dpc-1.2-dev``): write-register gate, threshold-voltage stage, frozen clock network
     - GDS, SIGNOFF PASS (``record`` writing)
     - +26.1
     - 0
     - +4.7
     - 0
     - 0
     - 2,577 (cells), 4,666 die
   * - top, release 1.2 first development build of c027cd2 (``vidalia_dpc-1.2-dev``)
     - GDS, sign-off passes every check but the ``power_mw`` goal (63.91 mW against 62.0)
     - met (0 ps at a borrowing latch; +40.5 over flops, memories and lane pins)
     - 0
     - +2.7
     - 0
     - 0
     - 1,376.4 (cells), 109,182 die

DRC is the router's violation count after detailed routing. The kit's
deck also reports markers in rules that stock ASAP7 blocks break, which
sign-off counts apart (12,462 on the lane).
