Own sign-off checks
===================

The ``signoff`` command judges each level on its own. The targets that it
does not measure are checked by the project's own scripts, which read the
final layout of both levels together: the lane is linked under each of the
eight ``u_laneN`` instances of the top, so timing, clocks, power and scan
are seen as the chip sees them. The scripts build nothing. They read what
the flows and ``signoff run`` leave under ``build/``.

Running the checks
------------------

Run ``make own-checks`` from the project's root after ``signoff run`` has
passed on ``signoff/dpc_lane.toml`` and ``signoff/vidalia_dpc.toml``. It
runs every target below, continues past a failure and fails at the end if
any target failed. You can also run a single target, for example ``make
clock-insertion``. Each target prints what it read, one ``PASS`` or
``FAIL`` line per item with its figure, and a ``SUMMARY`` line, and exits
non-zero on any miss. The full tool logs are kept in
``build/own-checks/logs/``. A script that cannot read a file, a report
section or a tool's output fails with the reason and never reports a
figure of zero.

Each result is also printed as ``FIGURE name value``. A miss that stands in
``signoff/pending`` uses that name as its key.

By default the scripts read these files. Each one can be overridden on the
make command line, for example to run on the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``OWN_TOP_NETLIST``, ``OWN_LANE_NETLIST``
     - ``build/signoff/NAME/layout/final.v``
   * - ``OWN_TOP_PARASITICS``, ``OWN_LANE_PARASITICS``
     - ``build/signoff/NAME/parasitics``, holding ``SS.spef`` and
       ``FF.spef``
   * - ``OWN_TOP_DB``, ``OWN_LANE_DB``
     - ``build/NAME/6_final.odb``
   * - ``OWN_TOP_REPORT``, ``OWN_LANE_REPORT``
     - ``build/signoff/NAME/report.json``
   * - ``OWN_TOP_CHAINS``, ``OWN_LANE_CHAINS``
     - ``build/NAME/reports/scan_chains.txt``
   * - ``OWN_CLOCK_TREE_BUILT``
     - 1. Set it to 0 only on a placed database, where the clocks are
       ideal.
   * - ``OWN_LANE_VIEWS``
     - ``build/dpc_lane/views``, the lane's timing views for the top
   * - ``OWN_LIBERTY``
     - ``build/own-checks/liberty``, where the run-time copies of the
       sequential cells are written

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 26 30

   * - Target and script
     - Target checked
     - Reads
     - Seen to fail
   * - ``flat-timing``, ``scripts/flat_timing.tcl``
     - Setup and hold slack not negative across the hierarchy, in
       ``func`` and ``shift``, at SS and at FF. The platform has one
       extraction rule set, so both corners read the same parasitics. One
       ``sta`` session per corner and mode.
     - both final netlists, each level's parasitics per corner (the
       lane's under every ``u_laneN``), the mode's SDC with the tree
       built, kit Liberty (in ``shift``, the sequential cells from a
       copy without the clock gate's condition) and
       ``fakeram_256x128.lib``
     - on the placed design with ``tests/cases/bad_flat_timing``, whose
       SDC widens the ``clk_core`` setup uncertainty to 450 ps: setup
       WNS -364 ps, FAIL
   * - ``setup-margins``, ``scripts/setup_margins.tcl``
     - Setup slack over flop and memory inputs alone, at SS, not
       negative, in each mode, at each level and flat. Latch endpoints
       are left out, so no borrowed time enters the figure, and the
       lane view's input pins count at the top. Reports the scan lockup
       latches (their worst path and borrowed time), fails in ``shift``
       unless a timed path reaches every latch and fails unless every
       latch output ends at a scan input. Flat, in ``func``, it also
       times T2 to ``dpc_pointer`` and ``dpc_pointer`` to the lanes' first
       stage. Six ``sta`` sessions.
     - as ``flat-timing`` at the slow corner; a level alone reads its own
       netlist and parasitics, and the top reads the lane's slow view
     - on the release build of commit d30de88 with
       ``tests/cases/bad_flat_timing``, flat: WNS -415.8 ps over flops and
       memories, T2 to ``dpc_pointer`` -4.9 ps and ``dpc_pointer`` to L1
       -341.9 ps, FAIL; and without the lane's parasitics it fails for
       want of that file
   * - ``clock-insertion``, ``scripts/clock_insertion.tcl``
     - Insertion delay at most 600 ps from the clock port to every flop
       and memory clock pin of ``clk_core`` and ``clk_cfg``, root mux and
       gates included. Skew at most 100 ps over all ``clk_core`` flops
       outside the scheduled groups. Slow corner, late arrivals.
     - as ``flat-timing``, slow corner, ``func``
     - on the placed design, which has no clock tree: insertion 22.7 ns
       and skew 14.9 ns, FAIL
   * - ``skew-schedule``, ``scripts/skew_schedule.tcl``
     - Every pin of a scheduled group within 20 ps of its intended offset
       and within 150 ps of the balanced latency, which is the mean
       latency of all ``clk_core`` flops, and all eight memory clock pins
       present. Judged at SS; a first session at FF gives the figures
       beside it. Writes the schedule table, one row for each memory
       clock pin with the worst setup and hold slack into the memory and
       out of it, and rows for ``clk_core`` and ``clk_cfg``, to
       ``build/own-checks/skew_schedule.{csv,rst}``.
     - as ``clock-insertion``, then the same at FF
     - on the placed design: memory clock offsets of -1950 to -8304 ps
       against the intended -100 ps, FAIL; and with
       ``tests/cases/bad_skew_schedule``, whose copy of the top netlist
       renames ``u_sram7/u_ram``: 7 clock pins match (expected 8), FAIL
   * - ``cell-mix``, ``scripts/cell_mix.tcl``
     - Hold-buffer area under 10% of cell area over all levels, counting
       the buffers of every hold step (see the end of this page). SLVT at
       most 28% of cells in the lane, in the top and over all levels,
       counting the eight lane copies. Placed cells over all levels,
       reported against the 178,000 estimate.
     - both final databases
     - with the lane database from ``tests/cases/bad_cell_mix``, whose
       script swaps every RVT cell for SLVT: 69% in the lane, FAIL
   * - ``muted-power``, ``scripts/workload_saif.sh``,
       ``scripts/saif_activity.py`` and ``scripts/muted_power.tcl``
     - Muted standard-cell power at most 15% of full-load standard-cell
       power, at the slow corner, with the memories left out.
     - both final netlists, the bench's ``workload`` run on them, its
       windows (``load_start_ns`` to ``load_end_ns`` and
       ``mute_start_ns`` to ``mute_end_ns``), the slow parasitics
     - without activity files it fails with that reason, and with
       activity from a trace that left out the netlists' underscore nets
       only 44.9% of the pins carried activity, FAIL
   * - ``ir-total``, ``scripts/ir_total.py``
     - Static IR drop of lane and top added on each supply net at most
       3%. Each level's own share (1% and 2%) is judged by ``signoff``.
     - the ``ir`` items of both levels' ``report.json``
     - with ``tests/cases/bad_ir_total``: VDD 0.92% + 2.31% = 3.23%,
       FAIL, and without a routed sign-off run it fails for want of the
       ``ir`` check
   * - ``scan-shift``, ``scripts/scan_shift.sh`` and
       ``tb/scan_shift_tb.sv``
     - Every chain of each level shifts a random pattern from
       ``scan_in`` to ``scan_out`` with ``scan_mode`` and ``scan_en`` at
       1 on ``clk_scan``, delayed by the chain's length in the flow's
       chain report and inverted exactly when that length is odd. The
       chains together hold every scan flop of the level.
     - the level's final netlists, the chain report, cell models built
       from the kit's Liberty functions, the project's memory model
     - with ``tests/cases/bad_scan_shift``, which lists chain 2 one flop
       short, FAIL, and on the unstitched placed lane, where no pattern
       arrives, FAIL

A further target, ``make fast-arcs`` (``scripts/liberty_arcs.py`` and
``scripts/fast_arc_hold.tcl``), is a report that ``own-checks`` does not
run. It lists the kit's simple cells whose timing arcs differ between
corners, counts their instances over both levels, and fails if a hold path
through one of them misses at the fast corner, flat, in either mode. With
``tests/cases/bad_fast_arcs``, whose SDC widens the hold uncertainty to
200 ps, it read -159.1 ps through ``XNOR2x2_ASAP7_75t_R`` on the release
build of commit d30de88, FAIL.

Flow reports and their bad inputs
---------------------------------

``make signoff`` also runs these reports of the flow beside the own
checks. Each one fails the run when it fails.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Target and script
     - What it shows
     - Seen to fail
   * - ``lane-clock-changes``, ``top-clock-changes``,
       ``scripts/clock_network.tcl`` and ``scripts/clock_network_diff.py``
     - Every clock-network cell (buffers, inverters, root muxes and clock
       gates from the clock ports to the register clock pins) whose
       master, place or clock net changed between the tree stage and the
       final layout. Swaps that the memory clock trim lists in
       ``build/vidalia_dpc/eco/clock_trims.txt`` are shown as made by that
       step. Any other change fails. Report in
       ``build/LEVEL/reports/6_clock_changes.txt``.
     - with ``tests/cases/bad_clock_network``, which takes the root mux
       and the driver to SLVT, moves a leaf buffer, adds a buffer and
       rewires an output: 5 unexplained changes, FAIL. On release 1.1's
       top the report finds the four trim swaps and one leaf buffer that
       the legalizer moved at global route, FAIL.
   * - ``lane-vt-bad``, ``flow/dpc_lane/vt_recover.tcl``
     - The threshold-voltage stage's own verification, run on a swap list
       that takes every cell the stage stopped at LVT on to RVT. It must
       report a setup miss under the 36 ps guard.
     - by design: the target passes only when the verification fails.
       On release 1.1's lane the 18 such cells put paths from
       ``u_input.pointer[0]`` at -64.8 ps, 68 misses.
   * - ``top-trimcheck-bad``, ``flow/vidalia_dpc/eco.tcl``
     - The timing ECO's trimcheck step, which runs the memory clock trim
       again on the trim's own result and fails if the trim would swap a
       buffer. The bad input is a schedule 30 ps off (-70 ps).
     - by design: on release 1.1's routed top the trim would swap 21
       buffers against the wrong schedule, FAIL, and changed nothing
       against the right one.
   * - ``cell-mix-bad``, ``scripts/cell_mix.tcl`` and
       ``tests/cases/bad_hold_buffers``
     - The cell-mix check on a copy of the routed top to which the case
       adds placed, unconnected ``BUFx2`` buffers named ``hold_leafN`` and
       ``shift_holdN`` until they alone carry 12% of the cell area over
       all levels. The target passes only when the check fails on the
       hold-buffer share and on nothing else, while the resizer's
       ``holdN`` buffers alone stay under 10%.
     - by design: on the 1.2 development build's top the check read
       14.72%, with the resizer's ``holdN`` buffers at 2.52%, FAIL; a
       rule that counts only names ``holdN`` passed the same copy at
       2.51%
   * - ``power-split``, ``scripts/power_split.tcl``
     - The own check's muted and full-load standard-cell power split by
       level and kind (clock buffers, logic, flops and clock gates of the
       lanes, the top's clock buffers and the rest of the top), with the
       lanes' SLVT leakage and the term-write and write-register branches
       as extra rows. It fails unless its totals equal the own check's.
     - with ``tests/cases/bad_power_split``, whose activity file has a
       line cut short, FAIL; and without activity files, FAIL

Hand-off read-back
------------------

``make handoff`` (doc/integration.rst) runs five scripts of its own on the
views that it writes, and fails if any of them fails.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Script
     - Checks
     - Seen to fail
   * - ``scripts/handoff_sdc.tcl`` and ``scripts/sdc_readback.tcl``
     - Each hand-off constraints file holds no ``source``, variable or
       sign-off helper, and in a new ``sta`` session without the helper,
       with the hand-off netlist, parasitics and lane view, gives every
       data port the worst setup and hold slack of the committed
       constraints within 1 ps. One session each for every mode and
       corner.
     - with ``tests/cases/bad_handoff_sdc``, which moves the sample input
       delay 5 ps: 129 ports differ by 5.001 ps, FAIL
   * - ``scripts/port_latency.tcl``
     - Clock arrival at the sample input, DAC output and AXI registers,
       flat, at SS and FF. Fails on an empty bank or an arrival that is
       not a positive number.
     - with ``tests/cases/bad_port_latency``, whose constraints hold
       ``scan_mode`` at 1 in functional mode: no ``clk_core`` register
       found, FAIL
   * - ``scripts/handoff_lane_views.tcl``
     - Rewrites the lane's timing views with ``VDD`` and ``VSS`` as
       ``pg_pin`` groups. Fails unless the lane abstract has exactly one
       power and one ground pin and each appears in the source view once,
       as a plain input of zero capacitance with no arc.
     - with ``source/dpc_lane_typical.lib`` of
       ``tests/cases/bad_handoff_lane_views``, which gives ``VDD``
       0.5 fF: FAIL
   * - ``scripts/handoff_views.tcl``
     - Both LEF and all six Liberty files read with no warning, the pins
       of each timing view equal to its abstract's, every supply pin of a
       timing view a ``pg_pin`` of the abstract's type (or no supply pin
       at all), the top netlist linked against the kit, the memory and
       the lane's views with eight lanes, eight memories and no fill or
       tap cell, and the lane netlist linked against the kit.
     - on the top netlist that the flow wrote up to commit d7a5197,
       which held 1,768,536 fill and tap cells: FAIL; with
       ``tests/cases/bad_handoff_views``, which renames a pin in the
       lane's fast view, FAIL; and with
       ``tests/cases/bad_handoff_lane_views``, which puts back the top
       flow's slow lane view (``VDD`` and ``VSS`` as plain inputs) and
       gives ``VSS`` the power type in the fast one: both views FAIL
   * - ``scripts/handoff_gds.py``
     - Each GDS has one top cell of the design's name and an outline
       equal to its abstract's size, and the top holds eight merged
       lanes and eight memories.
     - with ``tests/cases/bad_handoff_views``, which gives the lane's
       layout the top's file name, FAIL

ECO netlist difference
----------------------

The ECO targets run only with a patch (``ECO_PATCH``), and their
folders follow ``ECO_NAME`` (``build/ECO_NAME`` and
``build/signoff/vidalia_dpc_ECO_NAME``). The Release 1.1 ECO document,
section A later ECO on the 1.2 layout, gives every variable. ``make
eco-own-checks`` runs the checks above on the ECO top, in
``build/own-checks-ECO_NAME``.

``make eco-diff`` (``scripts/eco_diff.py``) compares the synthesis of the
patched copy (``build/ECO_NAME/1_synth.v``) with the head top's synthesis
and writes the patch that the ECO stage applies to
``build/vidalia_dpc/5_eco.odb``, with a readable
``build/ECO_NAME/reports/netlist_diff.txt`` beside it. Registers are
paired by name, logic cells by function and inputs, and the remaining
cells by the function of their outputs, each such pair proven with z3
over the ports and register states. A module other than ``ECO_MODULE``
(``dpc_axi_slave``) may differ in structure only if z3 proves it
equivalent, in which case the start netlist of it stays. The script fails
on a changed port list, a cell that the kit does not have, a net with two
drivers, a name that is not in the start database, and whenever the start
module with the patch applied is not equivalent to the ECO synthesis.

``make eco-cases`` runs the method's bad inputs, and passes only when each
one is refused for its own reason. The script runs on netlists alone for
the two cases in ``tests/cases/bad_eco_diff``. With ``other_module.v``,
whose ``dpc_config`` drives ``mute`` through a buffer instead of an
inverter, 1 of 3 points differ, FAIL. With ``port_list.v``, which adds an
output to ``dpc_axi_slave``, the port list differs, FAIL. The patch stage
stops on ``tests/cases/bad_eco_patch``, which leaves the ``D`` pin of an
``ERROR`` flop on a net that nothing drives, FAIL.

Paths through the ECO's registers
---------------------------------

``make eco-register-paths`` (``scripts/eco_paths.tcl``) reads both levels
flat, one corner and mode a session, and reports the worst setup and the
worst hold path into and out of the flops that ``ECO_REGISTERS`` matches
on the ECO top, in functional and shift mode at SS and FF, with each path
in full in its log. In release 1.1 it reported the six ``ERROR`` flops.
It is a report for the release record and judges no limit, since sign-off
times every path. It fails when no pattern is given, when a file is
missing, when no flop matches the pattern (seen in release 1.1 with
``PATHS_REGISTER='u_axi_slave/no_such_flop*'``, the script's own
variable: no flop matches, FAIL) or when no constrained path is found.

DRC windows over the ECO
------------------------

Sign-off's drc checks a sample of the top's windows, so ``make
eco-drc-windows`` reports which of the sampled windows cover the ECO.
``scripts/eco_area.tcl`` writes the boxes of the middle fence, of the new
cells and of the wires of the nets routed again, and
``scripts/drc_windows.py`` places each window that sign-off streamed
(``build/signoff/vidalia_dpc_ECO_NAME/drc/window*.gds``) on the die's grid
of windows of about 10 um and counts the windows of each box that were
checked (``build/ECO_NAME/reports/drc_windows.txt``). A window's place is the
grid cell whose small halo holds most of its shapes whole. The script
fails on a folder without windows, a box file without the boxes it needs
(seen with an empty folder and with a box file that has only the die:
FAIL each), and on a window that no single grid cell explains.

The same target runs the router's rule check (``scripts/eco_area_drc.tcl``)
over the box that the ECO route checks after its release, on the start
top and on the ECO top, so that markers that the start top already had
are told apart from the ECO's. It reports the markers and judges nothing.

How the figures are measured
----------------------------

Clock latency is the late arrival of the rising edge at the clock pin,
measured from the clock port with the SDC's derates at the slow corner.
The same figure gives the insertion delay, the skew and the scheduled
offsets, so the three agree with each other. The table memory pins are
the only scheduled group. Their latency serves two sides: the L1 row
register to ``addr_in`` loses the offset in setup, and ``rd_out`` to L3
gains it, as do ``ce_in``, ``we_in`` and ``wd_in`` in hold.

Sign-off's setup figure for the top reads 0 ps wherever a scan lockup
latch borrows, so ``setup-margins`` gives the margin of the flops and
memories apart from the latches. The 38 lockup latches (``DLLx1``,
``scan_lockup_*``) stand in the top's chains only, and each one's output
reaches nothing but scan inputs (``SI`` or a lane's ``scan_in``). Each
latch takes its data from a flop's ``QN``, which also drives functional
logic, so with ``scan_en`` at 0 functional paths still reach every latch
and borrow there. The paths that leave a latch end at scan inputs, which a
flop ignores while ``scan_en`` is 0, and they are timed with the borrowed
time added. A path from a latch to a flop therefore still counts in the
figure, and on the release build of commit d30de88 the worst of them kept
338.3 ps at the top and 319.3 ps flat.

The kit's clock gate (``ICGx*``) carries the condition ``(ENA) + (!ENA *
SE)`` on its clock arc, and OpenSTA then passes no edge through a gate
whose ``SE`` is held at 1. In ``shift`` the checks therefore read the
sequential cells from a copy without it, written to
``build/own-checks/liberty`` (``OWN_LIBERTY``), as sign-off does with its
own copy. With the kit's files, only 10 of the 38 lockup latches were
reached by a shift path.

Power is computed by ``report_power`` on the flat netlists with only the
port drivers and loads taken from the SDC. The clocks are left out,
because the timer would otherwise run every gated branch at the full clock
rate, while the workload has the gated branches stopped. The activity of
every pin, clock pins included, comes from the bench's ``workload`` run on
the final netlists in Verilator, which must pass first. Each window is
traced to SAIF in a run of its own, and the script turns the file into a
density and a duty for each pin and net. Two points of the tools decide
how this is done:

* Verilator counts ``DURATION`` from time zero and counts a net that is
  high when the trace opens as one transition. The window's own length is
  used instead, and the counts of a second trace, closed right after it
  opens, are subtracted.
* OpenSTA's SAIF reader takes no ``/`` inside a name, and the flattened
  netlists have one in most names. The script therefore sets the activity
  pin by pin, and a net's activity is given to each of its pins. The check fails if under 95% of the pins get
  the workload's activity.

The cell models for that run and for the scan shift are built from the
kit's Liberty functions by ``scripts/cell_models.sh``, with the integrated
clock gate written by hand because Yosys leaves it out.

Hold buffers are the instances that any hold step of the flow or the ECO
inserts. Every such step names what it inserts with ``hold`` as one word of
the name: the resizer's hold repair ``holdN`` at both levels, the top's
leaf hold step in the clock stage ``hold_leafN`` and its shift-mode hold
step ``shift_holdN``. Inside a kept module the resizer's names carry the
module's prefix, such as ``u_axi_slave/holdN``. The check therefore counts
an instance whose name's last part, without its trailing number and split
at underscores, holds the word ``hold``, reports the area of each such name over all levels, and fails if
one of them is not a buffer or delay cell. A new hold step keeps to that
naming. Fill, decap and tap cells are not counted as cells.

The scan shift runs in Icarus Verilog, so an unknown value that reaches
``scan_out`` after the chain is flushed fails the chain.
