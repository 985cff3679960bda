Vidalia-DPC release 1.1 ECO, sign-off on a development build
==============================================================

This run judges the fourth ECO layout of the trial
(``runs/vidalia_dpc-eco1-trial.rst``), made by a clean ``make eco-final``
of commit f16509f on a copy of the release 1.0 build, before the release
run of 1.1. The 1.0 stages of that build are those of the release run of
commit dac716d and were not rebuilt. On 2026-12-26 the copy was brought to
the sources of commit f16509f: ``make eco-source`` wrote the patched copy
again, and ``make eco-diff`` gave a synthesis that differs from the
layout's only in its source paths and the same ``patch.json``, so every
layout stage stayed up to date. The reports of commit 0c15531 ran on it,
and the function checks ran again with the bench of commit 353e8f7,
whose RTL is the same (Mutants, below). Sign-off ran
with 6 threads, the own checks and the paths with 2 a session, the
hand-off with 4.

Sign-off
--------

``signoff run signoff/vidalia_dpc_eco1.toml -j 6`` (23:09 to 00:27 UTC)
passed 31 checks and failed only ``record``, because
``runs/signoff.csv`` has no row for the ECO configuration yet. The
release run writes it with ``--record``.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 137 s
           note: clock_tree: frozen.except allows 6 changes
           note: placement: frozen.except allows 46 changes
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  bench        17 of 17 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  lvs          7 of 7 items passed, 1372 s
   PASS  slack        42 of 42 items passed, 2279 s
   PASS  drc          3 of 3 items passed, 4064 s
   PASS  routing      6 of 6 items passed, 4633 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vidalia_dpc_eco1: run once with --record, and commit it
   SIGNOFF FAIL vidalia_dpc_eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The ECO added 134 cells (six of them the ``ERROR`` flops), removed 46,
moved and resized none, and routed 345 nets again. The ``[frozen]`` table
kept ``ports``, ``clock_tree``, ``placement``, ``pins``, ``pin_order``,
``outline`` and the layers M8 and M9.

Nets routed again
-----------------

Sign-off's 345 are the 299 nets that carry new wires and the 46 nets that
went with the removed cells. Of the 299, 134 are new nets and 153 are
start nets whose pins the patch changed. The other 12 are held nets that
the route's checks pulled in:

- after the first global route, the DRC check over the new cells found
  ``u_axi_slave/_1053_``, ``u_axi_slave/_1062_``, ``u_config/_082_``,
  ``cfg_cell[4]``, ``net6805``, ``u_axi_slave/net10859`` and
  ``u_config/_058_`` with wires over new cells' pins or metal;
- the second detailed route ended with five violations between routed
  and held wires, on ``clknet_3_0_0_clock_root_core_clk``,
  ``u_config/net7293``, ``term_lane[2]``, ``u_axi_slave/net6785`` and
  ``u_axi_slave/net10991``.

The third attempt routed clean. The goal of 350 is met, with 5 to spare.
The clock net is a ``clk_core`` leaf net above the middle fence, and its
wire changed while its cells and sinks stayed, as ``clock_tree`` confirms.

DRC coverage
------------

Sign-off's drc runs the deck on a sample of windows. ``make
eco-drc-windows`` placed each of the 227 windows that it streamed on the
die's grid of 42 x 27 windows (9.946 x 9.680 um) and counted those over
the ECO:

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

The sample includes the middle fence, and is denser there than over the
die, but half of the new cells' windows were not checked by the deck.
The router's rule check stands for the rest of the ECO's area at the
metal layers. Sign-off's routing check runs it over the whole die and
passed. The ECO route's own check after the release covered the box of
the routed wires (109.4 x 152.0 um) and found 16 markers. The same check
on the 1.0 top gives 13 of them, at the same places, and the 1.0 top
passed sign-off's routing. The other three are one end-of-line keep-out
marker on ``u_axi_slave/eco1_net_102`` (M3, at 195.49, 186.51 um), a
marker of the same form as the 1.0 top's own, which sign-off's routing
check does not report. Its window (column 19, row 19) is not among the
sampled ones. The base layers of the new cells are checked by lvs (cell
layouts against their libraries), not by the router.

Paths through the ERROR register
--------------------------------

``make eco-paths-eco1`` read both levels flat with sign-off's netlists
and parasitics, one corner and mode a session. Slack in ps:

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

The worst hold path into and out of the register is the same scan hop
inside it, since the six flops stand next to each other in chain 5.

Own checks
----------

``make own-checks-eco1`` ran every own check on the ECO top
(00:30 to 01:36 UTC), and every one passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO top
   * - Flat hold WNS, FF (func and shift)
     - +5.0 ps
     - +5.0 ps
   * - Flat setup WNS over flops and memories, SS (func)
     - +10.2 ps
     - +9.9 ps
   * - Top setup WNS over flops and memories, SS (func)
     - +53.8 ps
     - +53.8 ps
   * - Lane setup WNS over flops and memories, SS (func)
     - +51.6 ps
     - +51.6 ps
   * - Largest clock insertion, SS
     - 525.5 ps
     - 528.1 ps
   * - ``clk_core`` skew, SS (flat)
     - 89.1 ps
     - 89.1 ps
   * - Memory clock offsets, SS
     - -95.2 to -103.5 ps
     - -95.2 to -103.5 ps
   * - Hold buffer area
     - 2.33%
     - 2.33%
   * - SLVT share, all levels
     - 17.77%
     - 17.77%
   * - Muted power, share of loaded
     - 11.33%
     - 11.35%
   * - IR drop, both levels, VDD / VSS
     - 1.064% / 0.988%
     - 1.064% / 0.988%
   * - Scan shift, top flops through every chain
     - 24,508
     - 24,514

Before and after
----------------

Sign-off's figures of the 1.0 top (release run of commit dac716d) and of
the ECO top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO top
   * - Placed cells (top)
     - 10,297
     - 10,385
   * - Logic cells
     - 4,646
     - 4,745
   * - Registers
     - 1,178
     - 1,184
   * - Cell area (top, um2)
     - 1,359.2
     - 1,368.7
   * - Setup slack SS / FF (func)
     - 0 / +53.4 ps
     - 0 / +53.4 ps
   * - Hold slack FF / SS (func and shift)
     - +5.3 / +24.8 ps
     - +5.3 / +24.8 ps
   * - Clock latency (``clk_cfg``, SS)
     - 490.1 ps
     - 491.1 ps
   * - Clock skew
     - 352.2 ps
     - 353.7 ps
   * - Port skew
     - 59.7 ps
     - 61.7 ps
   * - Wire length
     - 441,886 um
     - 443,483 um
   * - Vias
     - 106,278
     - 108,016
   * - Power
     - 65.33 mW
     - 65.35 mW
   * - IR drop
     - 0.955%
     - 0.955%
   * - Timed endpoints
     - 11,378
     - 11,402

Sign-off reads the top's setup slack at SS as 0 ps wherever a scan
lockup latch borrows (doc/own_checks.rst); ``setup-margins`` gives the
flops' margin.

Hand-off
--------

``make handoff`` built the 1.1 views from this build (00:28 to 00:41
UTC): the GDS with the lanes merged, the LEF, Liberty at three corners,
netlists and parasitics of both levels, the six standalone constraints
files, the skew schedule, the port latency, the scan chains, and the lane
Liberty views with ``VDD`` and ``VSS`` as ``pg_pin``. Every view was read
back, and each constraints file gave every port's slack within 0.001 ps
of the flat timing. The manifest is ``runs/handoff-eco1-dev.txt`` (27
files).

Pictures
--------

``make eco-picture`` drew the routed ECO top
(``runs/vidalia_dpc_eco1-final.png``) and the middle fence
(``runs/vidalia_dpc_eco1-middle.png``), with the new cells in green and
the wires of the 299 nets with new wires by layer.

Mutants
-------

The ECO configuration's mutants check ran on the patched copy at draw
seeds 1 to 6, each into its own folder (``signoff run
signoff/vidalia_dpc_eco1.toml --only mutants --seed N``, 22:59 to 00:10
UTC). Seeds 1 to 5 passed both bars, and seed 6 failed with 23 of 30
over all modules (the bar is 26), as the 1.0 bench did at that seed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Seed
     - All modules
     - Control logic
     - Survivors
   * - 1
     - 29 of 30, 3 equivalent
     - 20 of 20
     - 14
   * - 2
     - 28 of 30
     - 20 of 20
     - 13, 19
   * - 3
     - 27 of 30
     - 20 of 20
     - 11, 14, 21
   * - 4
     - 28 of 30
     - 19 of 20
     - 1, 14, control 100
   * - 5
     - 28 of 30
     - 20 of 20
     - 15, 18
   * - 6
     - 23 of 30
     - 19 of 20
     - 2, 8, 11, 13, 15, 17, 18, control 103

Every survivor, with its module, change and cause, is in
doc/verification.rst (Survivors of six draws). Seven can be shown at a
port, and both benches now catch them with new phases of existing runs:
a table address bit (seed 2, 13), two carries of the first term adder
level (seed 2, 19 and seed 3, 21), the two clock selects of scan mode
(seed 3, 14 and seed 6, 15), a staging word bit (seed 6, 8) and the
first stage of the configuration reset synchronizer (seed 6, 17). The
others stay. Nine, like the default draw's 15 and 16, are the enables of
the lanes' and the top's datapath clock gates, which open only while the datapath is stopped or in reset,
when every register behind them takes the value that it holds or one
that no output shows. Three are equivalent compares and sums that the
check could not prove in its time: an odd bound (seed 4, 1), a bound with
no reachable value that differs (seed 6, 2) and a top sum bit that is
always 0 (seed 6, 11).

With the new bench, on the same build (01:23 to 02:03 UTC):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Run
     - Result
     - Survivors
   * - default draw, with design, bench, gatesim and coverage
     - PASS, 28 of 30 and 20 of 20
     - 15, 16 (clock gate enables, as in 1.0)
   * - seed 6
     - PASS, 26 of 30 and 19 of 20
     - 2, 11, 13, 18, control 103
   * - seed 2
     - PASS, 30 of 30 and 20 of 20
     - none
   * - seed 3
     - PASS, 29 of 30 and 20 of 20
     - 11 (clock gate enable)
   * - 1.0 configuration, default draw, with design, bench, gatesim and coverage
     - PASS, 27 of 30 and 20 of 20
     - 10, 15, 16

Survivor 10 of the 1.0 default draw, the reset term of a lane's memory
row register enable stuck at 0, was set aside in the release run of
1.0 by the check's rule for a memory's unused reads, without proof. In this
run the rule did not set it aside: the bench ran on it and it survived,
and its sequential proof (ABC ``dprove`` under a 20 s CPU limit) left an
empty log, so it counted as a survivor. This was first put down to the
machine's load, which a CPU-time limit does not feel. Read again after
the release run of 1.1 (``runs/vidalia_dpc-release-1.1.rst``), the
folders show the rule taken in the release run of 1.0 and in the first
run of the ECO configuration with the new bench (01:44 UTC), and not
taken in the 1.0 configuration's run above, in both sign-off runs of
this build or in both tops of the 1.1 release run. Why the check takes
its rule in some runs and not in others was not found. Seeds 1, 4 and 5 were not
run again, since the new phases answer none of their survivors.

Sign-off again with the new bench
---------------------------------

The whole sign-off of the ECO configuration ran once more on this build
with the sources of commit 94e8b84 (the bench of commit 353e8f7), from
02:30 to 03:46 UTC with 8 threads, beside a sign-off of the 1.0 top. It
gave the same verdict: 31 checks passed, ``record`` failed for want of
its row, and antenna and faults had nothing to judge. Its figures equal
the first run's (134 cells added, 46 removed, none moved, 345 nets routed
again, hold +5.3 ps at FF, no drc violation). The two runs were started
by ``make -n signoff`` on this build, which runs them since the recipe
calls make (README, Running), and they emptied the sign-off folders of
the first runs; the figures above were read before that. The 1.0 top's
sign-off beside it, on the release 1.0 layout with the new bench, gave
SIGNOFF PASS (hold +5.3 ps at FF).

What failed or went unchecked
-----------------------------

- ``record`` fails until the release run records the ECO configuration.
- The drc deck checked 14 of the 28 windows of the new cells, and not the
  window of the three markers on ``u_axi_slave/eco1_net_102``.
- The own checks ran before the bench gained the phases of the mutant
  answers. ``muted-power`` simulates the ``workload`` case, which did not
  change.
