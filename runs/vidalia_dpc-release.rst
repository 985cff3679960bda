Vidalia-DPC, release run of commit d30de88
==========================================

This run is the sign-off of the design. It is one ``make signoff`` from a
clean checkout of commit d30de88 into an empty build folder, with the
timing ECO's clock trim and slew step in the flow, on 2026-12-25 from
19:19 to 23:10 UTC (3 h 51 min, 8 threads, pinned to eight cores, exit
status 0). The excerpt of its console log is
``runs/release-d30de88-excerpt.txt``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Lane
     - Top
   * - Sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 31 checks
   * - Setup WNS (SS)
     - +35.5 ps
     - 0 ps at a borrowing latch, met in both modes
   * - Hold WNS (FF)
     - +5.0 ps
     - +5.1 ps (func), +4.6 ps (shift)
   * - Cell area
     - 2,566.7 um2
     - 1,359.2 um2
   * - Die area
     - 4,665.7 um2
     - 109,181.6 um2

Every own check passed:

.. code-block:: text

   flat_timing: SUMMARY PASS, 0 misses in mode func at the fast corner
   FIGURE flat_hold_wns_func_fast_ps 5.0
   FIGURE clock_insertion_max_ps 536.1
   FIGURE clock_skew_core_ps 57.6
   skew_schedule: sram_clk,u_sram*/u_ram/clk,8,-100.0,-97.4,-101.7,-94.2,508.5,...
   skew_schedule: SUMMARY PASS, 0 misses over 1 groups
   FIGURE hold_buffer_area_pct 2.33
   FIGURE slvt_share_all_pct 17.77
   FIGURE placed_cells_all_levels 123857
   FIGURE muted_power_pct 11.30
   FIGURE ir_drop_total_VDD_pct 1.063
   scan_shift: SUMMARY PASS, every chain of vidalia_dpc shifts
   own-checks: PASS

The ECO's slew step found the same pin as the sixth pass (the scan input
of ``u_output_bank/dac_sel[4]`` at 401.3 ps), placed one buffer, and left
no pin over 288 ps. Its detailed routing again routed every net of the
top (four iterations to 0 violations, 26 minutes, 20.3 GB peak).

Repeatability
-------------

The build was compared with the sixth pass's signed-off build, which was
made from commit 41cef8f with the slew step run by hand. Both levels are
equal: the lane's DEF and GDS byte for byte, the top's DEF after floorplan,
placement, scan, clock tree, global route, detailed route, ECO and fill,
and its GDS byte for byte. The sign-off figures of the top are the same
to the last digit. The sixth pass's figures and pictures therefore stand
for this build too.

Not covered
-----------

* The mutants check of the top drew two survivors (15 and 16, the reset
  terms of the lane and top datapath gate enables) and set mutant 10 aside
  by its rule for a memory's idle pins. Its bars were met.
* drc ran the deck on 227 of the top's 1,134 windows and 36 of the lane's
  50, as sign-off draws them; 109,441 markers on the top and 12,149 on the
  lane lie in rules that stock blocks break and are not judged.
* Power and IR drop of the memories rest on the 3.5 mW per memory that
  the specification states, so they are estimates, as are the timing
  figures of paths that touch a memory, whose timing views are typical
  only.
