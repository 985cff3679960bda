Lane sign-off from a clean checkout
===================================

The committed flow was run in a fresh worktree with an empty build
folder: ``make signoff-lane`` took the lane from synthesis to GDS, and
``signoff run signoff/dpc_lane.toml --record`` then judged it with the
twelve bench runs. The verdict is SIGNOFF PASS.

The rebuild differs from the first pass only in the routed hold margin
(8 ps in place of 5 ps) and in placement connecting the supplies of its
repair buffers. The clock tree report of the rebuild was identical to the
first pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Clean rebuild
   * - Setup WNS, slow corner
     - +7.1 ps
     - +15.7 ps
   * - Hold WNS, fast corner
     - +3.2 ps
     - +4.3 ps
   * - Cell area
     - 2,552.9 um2
     - 2,582.2 um2
   * - Power on the workload
     - 1.81 mW
     - 1.82 mW

The summary lines of the sign-off run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        5 of 5 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  electrical   13 of 13 items passed, 77 s
   PASS  slack        30 of 30 items passed, 78 s
   PASS  corners      11 of 11 items passed, 80 s
   PASS  crossings    2 of 2 items passed, 93 s
   PASS  routing      5 of 5 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 153 s
   PASS  exceptions   3 of 3 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  clocks       10 of 10 items passed, 190 s
   PASS  sdc          20 of 20 items passed, 191 s
   PASS  rtl          5 of 5 items passed, 291 s
   PASS  bench        15 of 15 items passed, 369 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  power        3 of 3 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  drc          3 of 3 items passed, 607 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS dpc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Hold stays 0.7 ps under the 5 ps margin that the lane keeps for flat
timing at the top, which the top's flat timing run must confirm.
