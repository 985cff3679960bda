Vidalia-DPC release 1.1 (release run of commit 04c7a6b)
=======================================================

Release 1.1 is commit 04c7a6b. It adds the ``ERROR`` register (interface
specification, section Error register) as an ECO on the routed 1.0 top
(doc/eco.rst) and hands off lane timing views with supply pins. The
release run is one ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of 04c7a6b into an empty build folder, with an empty home
folder, confined to fourteen cores, from 04:08 to 10:09 UTC on
2026-12-27 (6 h 1 min). Its exit status was not printed by the console
wrapper; ``make`` printed neither the recipe's FAIL line nor an error, so
it ended with status 0. It built the lane, the 1.0
top and the ECO top from the committed sources, ran sign-off on the lane,
the 1.0 top and the ECO configuration, each with ``--record``, and ran
the own checks, the paths through the ``ERROR`` register, the pictures
and the drc window count on the ECO top. The thread counts are the ones
that the makefiles pin (8 for the lane flow, 4 for the top flow and the
ECO, 8 for each sign-off run, 2 for each own-check session).

``make release`` was run in its parts, each as soon as the build files
that it reads were final, rather than after ``make signoff`` had ended:
``make release-lane`` from 05:34 to 05:49 UTC, once the lane's sign-off
had passed, and ``make release-eco1`` (08:54 to 10:17 UTC, 82 min 39 s) and ``make handoff``
(08:54 to 09:17) once the ECO configuration's sign-off had passed, beside the
own checks. None of them writes a file that another reads. The excerpt
of the console logs is ``runs/release-04c7a6b-excerpt.txt``, and the
manifest of the views is ``runs/handoff-04c7a6b.txt``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Lane
     - 1.0 top
     - ECO top (1.1)
   * - Sign-off
     - SIGNOFF PASS, 27 checks (``record`` writes)
     - SIGNOFF PASS, 30 checks (``record`` writes)
     - SIGNOFF PASS, 31 checks (``record`` writes)
   * - Sign-off with ``--release``
     - SIGNOFF PASS, 28 checks
     - not run (1.0 is released)
     - SIGNOFF PASS, 32 checks, ``record`` compared and passed, mutants 27 of 30 as above
   * - Setup WNS (SS)
     - +35.5 ps (sign-off)
     - sign-off reads 0 ps at a borrowing lockup latch; +53.8 ps over flops and memories in the release run of 1.0 on the same GDS (the own checks of this run read the ECO top)
     - +53.8 ps over flops and memories; sign-off reads 0 ps at a borrowing lockup latch
   * - Hold WNS (FF)
     - +5.0 ps
     - +5.3 ps (func and shift)
     - +5.3 ps (func and shift)
   * - Own checks
     -
     -
     - every target passes
   * - Hand-off
     -
     -
     - views built and read back, constraints within 0.001 ps of sign-off's at every port, mode and corner

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` rather
than comparing with it, so it counts as not applicable in those three
runs; the lane's and the ECO configuration's release runs compared with
the file as recorded and passed it.

Layouts rebuilt
---------------

The rebuilt 1.0 layouts equal those of release 1.0 byte for byte. Their
checksums are those of the 1.0 manifest (``runs/handoff-dac716d.txt``):

.. code-block:: text

   4294a85d438f83a5b5eec0bd8ca17c0efab06b7bb9f50a46eeba7fb59b0f8a99  build/dpc_lane/6_final.gds     (dpc_lane.gds in the 1.0 manifest)
   1e998b972975f18a69c03e60771b1f55015dd14d39eb6b84be3c8fc012e4a761  build/vidalia_dpc/6_final.gds  (vidalia_dpc.gds in the 1.0 manifest)

The ECO layout of ``make eco-final`` equals the fourth layout of the
trial, which the development build judged
(``runs/vidalia_dpc-eco1-dev.rst``), byte for byte:

.. code-block:: text

   18c3a46c143c22f20ff39141a09e91e7738d9c962ceb1e37ebdffb129cfea5fc  build/eco1/6_final.gds

ECO figures
-----------

Sign-off of the ECO configuration counts 134 cells added (six of them the
``ERROR`` flops), 46 removed, none moved or resized, and 345 nets routed
again; the goals are 140, 46, 0 and 350, and all seven goals passed. The
``[frozen]`` table kept ``ports``, ``clock_tree``, ``placement``,
``pins``, ``pin_order``, ``outline`` and the layers M8 and M9 with no
change beyond its ``except`` lists (6 clock-tree and 46 placement
entries), and no name on those lists went unused.

The 345 are the 299 nets that carry new wires and the 46 nets that went
with the removed cells. The lists of this run
(``build/eco1/reports/5_patch_rerouted.txt`` and
``5_route_conflict_nets.txt``) equal the development build's, so the
same 12 held nets were pulled in for the reasons given there: seven by
the DRC check over the new cells after the first global route
(``u_axi_slave/_1053_``, ``u_axi_slave/_1062_``, ``u_config/_082_``,
``cfg_cell[4]``, ``net6805``, ``u_axi_slave/net10859``,
``u_config/_058_``) and five by violations between routed and held wires
after the second detailed route
(``clknet_3_0_0_clock_root_core_clk``, ``u_config/net7293``,
``term_lane[2]``, ``u_axi_slave/net6785``, ``u_axi_slave/net10991``).
The goal of 350 is met with 5 to spare and was not changed.

Sign-off figures, 1.0 top and ECO top
-------------------------------------

Both columns come from this run: sign-off of the rebuilt 1.0 top, whose
GDS equals release 1.0's, and of the ECO configuration. Every figure
that the two reports share and that differs is listed, with the slacks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 top
     - ECO top (1.1)
   * - Placed cells (top)
     - 10,297
     - 10,385
   * - Logic cells
     - 4,646
     - 4,745
   * - Registers
     - 1,178
     - 1,184
   * - Synthesis cells (top)
     - 5,103
     - 5,195
   * - Cell area (top, um2)
     - 1,359.2
     - 1,368.7
   * - Utilisation
     - 47.23%
     - 47.24%
   * - Setup slack, func, SS / TT / FF
     - 0 / 0 / +53.4 ps
     - 0 / 0 / +53.4 ps
   * - Setup slack, shift, SS / TT / FF
     - +788.7 / +824.9 / +839.3 ps
     - +788.7 / +824.9 / +839.3 ps
   * - Hold slack, FF / TT / SS (func and shift)
     - +5.3 / +12.8 / +24.8 ps
     - +5.3 / +12.8 / +24.8 ps
   * - Clock latency (``clk_cfg``, SS)
     - 490.1 ps
     - 491.1 ps
   * - ``clk_core`` mean arrival, SS / FF
     - 419.5 / 265.5 ps
     - 419.5 / 265.5 ps
   * - Clock skew
     - 352.2 ps
     - 353.7 ps
   * - Port skew
     - 59.7 ps
     - 61.7 ps
   * - Clock slew
     - 29.1 ps
     - 31.2 ps
   * - Wire length
     - 441,886 um
     - 443,483 um
   * - Vias
     - 106,278
     - 108,016
   * - Power (all levels)
     - 65.33 mW
     - 65.35 mW
   * - Workload energy
     - 259.10 nJ
     - 259.19 nJ
   * - IR drop
     - 0.955%
     - 0.955%
   * - Timed endpoints
     - 11,378
     - 11,402
   * - DRC violations / stock markers not judged
     - 0 / 109,874
     - 0 / 109,853
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

Sign-off reads the top's setup slack at SS and TT as 0 ps wherever a scan
lockup latch borrows (doc/own_checks.rst); ``setup-margins`` gives the
flops' margin (Targets, below).

Paths through the ERROR register
--------------------------------

``make eco-paths`` (part of ``make signoff``) read both levels flat with
this run's sign-off netlists and parasitics, one corner and mode a
session. Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 38

   * - Mode, corner
     - Into, setup
     - Out of, setup
     - Into, hold
     - Out of, hold
     - Worst paths
   * - func, SS
     - 459.2
     - 1360.4
     - 35.1
     - 35.1
     - setup into: ``axi_awvalid`` to ``error_flags[4]/D``; setup out:
       ``error_flags[1]`` to ``read_data[1]/D``; hold both ways:
       ``error_flags[5]`` to ``error_flags[2]/SI``
   * - func, FF
     - 738.2
     - 1538.8
     - 10.6
     - 10.6
     - the same paths
   * - shift, SS
     - 2416.5
     - 3582.7
     - 35.1
     - 35.1
     - the same paths
   * - shift, FF
     - 2667.4
     - 3761.0
     - 10.6
     - 10.6
     - the same paths

The figures equal the development build's. The worst hold path into and
out of the register is one scan hop inside it, since the six flops stand
next to each other in chain 5.

DRC coverage
------------

``make eco-drc-windows`` placed each of the 227 windows that this run's
drc streamed on the die's grid of 42 x 27 windows (9.946 x 9.680 um):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Area
     - Box (um)
     - Windows checked
   * - Die
     - 0, 0 to 417.7, 261.4
     - 227 of 1,134
   * - Middle fence
     - 178.6, 53.0 to 239.1, 208.3
     - 51 of 136
   * - New cells
     - 184.8, 150.1 to 214.2, 208.2
     - 14 of 28
   * - Wires of the nets routed again
     - 135.7, 107.1 to 245.2, 259.1
     - 55 of 192

The sample is the development build's, window for window. It includes
the middle fence, denser than over the die, but leaves half of the new
cells' windows unchecked. The router's rule check covers the rest of the
ECO's area at the metal layers: sign-off's routing check runs it over the
whole die (0 violations), and ``make eco-drc-windows`` runs it over the
box of the routed wires on the 1.0 top and on the ECO top,
with the same result as on the development build: 13 markers on the
1.0 top (2 end-of-line spacing, 9 end-of-line keep-out, 1 corner
spacing, 1 metal spacing) and 16 on the ECO top, the three more being
end-of-line keep-out markers on ``u_axi_slave/eco1_net_102`` (M3, at
195.49, 186.51 um), of the form that the 1.0 top also has and that
sign-off's routing check does not report. Their window (column 19, row
19) is not among the sampled ones. The base layers of the new cells are checked by lvs (cell
layouts against their libraries), not by the router.

Hand-off
--------

``make handoff`` (08:54 to 09:17 UTC, 22 min 51 s) built the 1.1 views
from this build and read each back: the GDS with the lanes merged, the
LEF, Liberty at three corners, netlists and parasitics of both levels,
the six standalone constraints files, the skew schedule, the port
latency, the scan chains, and the lane Liberty views with ``VDD`` and
``VSS`` as ``pg_pin``. The manifest is ``runs/handoff-04c7a6b.txt`` (27
files). Its header says "with local changes": the only change in the
checkout was ``runs/signoff.csv`` as this run's ``--record`` wrote it,
which is committed as it was written. Each constraints file, read back in
a new ``sta`` session without the sign-off helper, gave every port's
slack within 0.001 ps of the committed constraints
(``runs/handoff-readback-04c7a6b.txt``):

.. code-block:: text

   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode func at the slow corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode shift at the slow corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode func at the typical corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode shift at the typical corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode func at the fast corner
   sdc_readback: SUMMARY PASS, 1788 slacks compared, 0 over 1.0 ps, worst difference 0.001 ps in mode shift at the fast corner

Against the 1.0 manifest, the lane's GDS, LEF and netlist and the top's
LEF are equal byte for byte; the lane's parasitics differ only in the
date of their header; the lane's Liberty views differ by their supply
pins; and the top's views differ by the ECO. The skew schedule of this
run is doc/skew_schedule.rst, and doc/integration.rst quotes the port
latency and the constraints' reference registers from it.

Pictures
--------

``make eco-picture`` in this run drew ``runs/vidalia_dpc_eco1-final.png``
and ``runs/vidalia_dpc_eco1-middle.png`` byte for byte equal to the
committed ones, which the development build drew from the same layout:
the new cells in green and the wires of the 299 nets with new wires by
layer.

Mutants
-------

The default draw of the mutants check caught 27 of 30 on the 1.0 top and
on the ECO top, against the bar of 26, and all 20 control mutants (two
set aside by the check's rule and redrawn). The survivors are 15 and 16,
the datapath clock-gate enables that survive in 1.0 too, and 10, the
reset term of a lane's table-row gate enable stuck at 0, which the check
set aside by its rule for a memory's unused reads in the release run of
1.0 and did not set aside here. Its sequential proof (ABC ``dprove``
under a 20 s CPU limit) left an empty log on both tops, so it counted as
a survivor. doc/verification.rst gives why no output shows it. Why the
check takes its rule in some runs and not in others was not found.

The draws at seeds 1 to 6 were run on the development build, each into
its own folder, and are not repeated here, since the RTL and the bench
are those of that build: every survivor with its module, change and
cause is in doc/verification.rst (Survivors of six draws), the seven that
a port can show are caught by new phases in both benches, and seed 6
passes with 26 of 30 (``runs/vidalia_dpc-eco1-dev.rst``).

Targets, 1.0 and 1.1
--------------------

Every target of the README's table, as the release run of 1.0 (commit
dac716d) measured it on the 1.0 top and as this run measured it on the
ECO top. The own checks read both levels flat with each run's sign-off
netlists and parasitics; the flow figures are the flows' own reports,
which this run rebuilt equal to 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - 1.0
     - 1.1
   * - Lane sign-off
     - SIGNOFF PASS
     - PASS, 28 checks; PASS with ``--release``
     - PASS, 27 checks and ``record`` written; PASS with ``--release``, 28 checks
   * - Top sign-off
     - SIGNOFF PASS
     - PASS, 31 checks; PASS with ``--release``
     - ECO top PASS, 31 checks and ``record`` written; PASS with ``--release``, 32 checks. 1.0 top PASS, 30 checks and ``record`` written
   * - Lane setup / hold WNS
     - >= 0
     - +35.5 / +5.0 ps
     - +35.5 / +5.0 ps
   * - Lane setup WNS at placement
     - >= -44 ps
     - +96.6 ps (flow)
     - +96.6 ps (flow)
   * - Top setup / hold WNS, over flops and memories
     - >= 0
     - setup +53.8 ps func, +788.7 ps shift; hold +5.3 ps
     - setup +53.8 ps func, +788.7 ps shift; hold +5.3 ps
   * - Flat setup / hold WNS, both levels
     - >= 0
     - setup over flops and memories +10.2 ps func, +788.7 ps shift; hold +5.0 ps
     - setup over flops and memories +9.9 ps func, +788.7 ps shift; hold +5.0 ps
   * - Throughput / port-to-port latency
     - 8 samples per cycle / <= 10 cycles
     - 8 / 8
     - 8 / 8
   * - Insertion delay, any flop or memory clock pin
     - <= 600 ps
     - 525.5 ps flat
     - 528.1 ps flat
   * - Port to lane clock pin / lane clock pin to lane flop
     - <= 300 / <= 270 ps
     - 245.2 to 268.7 / 219.4 to 254.7 ps (flows)
     - the same (the ECO keeps the clock tree)
   * - Skew on ``clk_core``
     - <= 100 ps
     - lane 35.3 ps; flat 89.1 ps
     - lane 35.3 ps; flat 89.1 ps
   * - Memory clock offset
     - 100 ps early within 20 ps
     - 95.2 to 103.5 ps early
     - 95.2 to 103.5 ps early
   * - Clock latency at the port registers, SS / FF mean
     - reported
     - samples 473.1 / 294.3, DAC 443.9 / 284.3, AXI 520.4 / 301.3 ps
     - samples 473.1 / 294.3, DAC 443.9 / 284.3, AXI inputs 521.5 / 301.9 ps
   * - Hand-off constraints against sign-off's
     - within 1 ps
     - within 0.001 ps
     - within 0.001 ps
   * - Hold buffers
     - < 10% of cell area
     - 2.33%
     - 2.33%
   * - SLVT share
     - <= 28% of cells
     - lane 18.08%, top 14.32%, all 17.77%
     - lane 18.08%, top 14.36%, all 17.77%
   * - Muted standard-cell power
     - <= 15% of full load
     - 11.33% (7.2940 of 64.4011 mW)
     - 11.35% (7.3122 of 64.4188 mW)
   * - Static IR drop, lane and top added
     - <= 3%
     - VDD 1.064%, VSS 0.988%
     - VDD 1.064%, VSS 0.988%
   * - Scan shift, top flops through every chain
     - every chain shifts
     - 24,508
     - 24,514
   * - Die outline, lane / top
     - <= 4,700 / <= 110,000 um2
     - 4,665.7 / 109,181.6 um2
     - 4,665.7 / 109,181.6 um2 (outline frozen)
   * - Cells
     - 178,000 estimated
     - 12,338 a lane and 5,103 top at synthesis; 123,989 placed over all levels
     - 12,338 a lane and 5,195 top at synthesis; 124,077 placed over all levels

Own checks on the ECO top: ``flat-timing`` (both modes at SS and FF),
``clock-insertion``, ``skew-schedule``, ``cell-mix``, ``muted-power``,
``ir-total``, ``scan-shift`` and ``setup-margins`` each printed SUMMARY
PASS. The worst path from a scan lockup latch, with ``scan_en`` at 0,
kept 314.0 ps; the pointer paths kept 421.8 ps (T2 to pointer) and
86.6 ps (pointer to lane).

What failed or went unchecked
-----------------------------

- Nothing failed. ``record`` was written, not compared, in the three
  recording runs; the release runs of the lane and the ECO configuration
  compared with the file and passed.
- ``signoff run --release`` was not run on the 1.0 top, which is not
  released again; its ordinary sign-off passed on a GDS equal to release
  1.0's.
- The drc deck checked 14 of the 28 windows of the new cells, and not the
  window of the three router markers on ``u_axi_slave/eco1_net_102``.
- The mutants check's default draw counted mutant 10 as a survivor
  (above); the draws at seeds 1 to 6 were not repeated in this run.
- The top's floorplan check (channels between lanes) was not run on this
  build; the rebuilt top's GDS equals release 1.0's, on which it passed.
- The 1.0 top's sign-off and the ECO configuration's both wrote
  ``runs/signoff.csv`` with ``--record`` during one ``make signoff``. The
  writes are not locked; they ended 47 minutes apart (08:06 and 08:53
  UTC), and the file holds every row set of the three levels.
- The open items of doc/releases.rst (Still open at 1.1) stand.
