# Vidalia-DPC

Vidalia-DPC is the switching-sequence precompensator in front of a
segmented 16-bit, 9 GS/s transmit DAC. Every 1.125 GHz cycle it takes
eight samples and gives, for each of eight lanes, 64 unary cell selects in
data-weighted rotation and a 10-bit binary word corrected for the mismatch
of the cells that switch and of the level that is held. It is implemented
in ASAP7 as one lane partition (`dpc_lane`), hardened once and placed
eight times under the top (`vidalia_dpc`), which holds eight 256x128 table
memories, the pointer and prefix logic, the output bank and an AXI4-Lite
configuration slave.

![Routed lane partition](runs/dpc_lane.png)

![Routed top (fifth pass, after the timing ECO), lanes in two rows beside the spine of memories and fences](runs/vidalia_dpc-final.png)

**Status: both levels give SIGNOFF PASS; one own check misses.** The
lane passes `signoff` (27 checks) with the RTL of commit a52b725. The top
passed `signoff` (SIGNOFF PASS, 30 checks, record row written) on the
clean checkout's build of commit b5409f9 taken through the timing ECO,
fill and GDS with the flow at commit b2015ec (run record
`runs/vidalia_dpc-fifth-pass.rst`). The own checks on that top pass flat
timing in both modes at both corners, insertion, skew, cell mix, muted
power and IR drop, and miss the memory clock schedule on one of eight memories
(`u_sram4` 74.1 ps early against 100 +- 20 ps), which stands in
`signoff/pending`. Muted power passes on it (11.31%) and so does the
lane's scan shift; the top's scan shift had not finished on it at the time
of writing (on the same build before the ECO, which changed only cell
flavours, every chain of both levels shifted).

The whole `make signoff` from a clean checkout has completed at commit
b5409f9 (05:24 to 10:09, 4 h 45 min), before the timing ECO existed: the
lane gave SIGNOFF PASS and the top SIGNOFF FAIL on hold of -5.7 ps at the
sample inputs (`runs/release-b5409f9-excerpt.txt`). A whole clean-checkout
run of the current commit, ECO included, has not yet been made: the pass
above reused that run's routed top.

The RTL was frozen at commit 3c12ff5 and changed once since, at commit
a52b725, for the reason that its message names: the muted-power analysis
(Muted power: where it goes) found 40% of muted power in the lane's
ungated term-write branch. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Known weaknesses

- Builds up to commit 2a24bb9 were not repeatable. Two builds of the same
  commit at the same thread counts gave the same lane synthesis, placement
  and scan netlist, but six cells of the lane took other orientations at
  the clock-tree stage, so every later result of both levels differed
  (fifth pass: sample hold at the fast corner +3.8 ps in one build, -5.7 ps
  in the other, before the ECO). Two runs of the lane's clock-tree stage on
  one input differed in two cells' orientation (`optimize_mirroring`
  mirrored 4,710 and 4,708 cells); without it two runs were equal (one
  pair of runs). Commit 41cef8f takes it out of the lane and top stages.
  Two builds of the lane at 41cef8f (the release run's and a second one in
  another checkout folder, pinned to four cores, both at eight threads)
  gave equal DEF at every stage and byte-equal GDS. Two builds of the top
  at 41cef8f gave equal DEF after floorplan, placement, scan, clock tree
  and global route; the second was stopped in detailed routing to free
  memory for a sign-off run, so the routed top and the ECO were not
  compared.
- The top's stages read the constraints before any parasitics, so the
  port budgets, which follow the mean clock arrival measured when the
  constraints are read, take another reference register than sign-off
  does (11 ps at the fast corner in the fourth pass). The timing ECO reads
  them after the extracted wires, as sign-off does, and mends what is left.
- The flow's hold repair times shift mode through the functional
  constraints with `scan_en` free, and the platform's clock-gate model
  passes no edge while `SE` is held at 1, so registers behind a gate are
  untimed in shift mode until the ECO, which reads a run-time copy without
  that condition.
- Three mutants of the reset terms of clock-gate enables survive the bench
  (doc/verification.rst).

## Targets and results

Figures name the run record in runs/ that made them. Rows marked
fifth-pass come from the clean checkout's build of commit b5409f9, its top
taken through the timing ECO with the flow at commit b2015ec; the rest
from the fourth pass (lane RTL of a52b725, top flow at commit 1c22f2a).
Sign-off and own-check figures are read on the routed layout; the rest are
flow estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | vidalia_dpc-fifth-pass |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | vidalia_dpc-fifth-pass |
| Lane setup / hold WNS | >= 0 | +32.8 / +3.1 ps | vidalia_dpc-fifth-pass |
| Lane setup WNS at placement | >= -44 ps | +67.6 ps | placement |
| Top setup / hold WNS, sign-off | >= 0 | met (0 ps at a borrowing latch) / +1.1 ps | vidalia_dpc-fifth-pass |
| Flat setup / hold WNS, both levels | >= 0 | met / +3.1 ps | vidalia_dpc-fifth-pass |
| Throughput | 8 samples per cycle | 8 | bench run workload |
| Port-to-port latency | <= 10 cycles | 8 | bench run workload |
| Insertion delay, any flop or memory clock pin | <= 600 ps | 544.2 ps flat | vidalia_dpc-fifth-pass |
| Port to lane clock pin | <= 300 ps | 261.9 to 287.2 ps (flow, routed) | vidalia_dpc-fourth-pass |
| Lane clock pin to lane flop | <= 270 ps | 219.6 to 254.4 ps (flow, routed) | vidalia_dpc-fourth-pass |
| Skew on clk_core | <= 100 ps | lane 34.8 ps (flow, fourth pass); flat 62.4 ps | vidalia_dpc-fifth-pass |
| Memory clock offset | 100 ps early within 20 ps, <= 150 ps | missed: 74.1 ps early at u_sram4, the other seven 91.1 to 114.9 ps, flat | vidalia_dpc-fifth-pass |
| Hold buffers | < 10% of cell area | 2.31% over all levels | vidalia_dpc-fifth-pass |
| SLVT share | <= 28% of cells | lane 18.09%; top 14.42%; all 17.79% | vidalia_dpc-fifth-pass |
| Muted standard-cell power | <= 15% of full load | 11.31% (7.27 of 64.31 mW) | vidalia_dpc-fifth-pass |
| Static IR drop | <= 3% per rail (lane 1%, top 2%) | VDD 1.066%, VSS 0.987% (lane and top added) | vidalia_dpc-fifth-pass |
| Lane starting utilization | 52% | 52.0% | placement |
| Top channels | <= 12 um | 10.458 um | placement |
| Cells | 178,000 estimated | 12,338 a lane and 5,103 top at synthesis; 123,809 placed over all levels | vidalia_dpc-fifth-pass |
| TERMS | 1 to 3, planned 2 | 3, nearest the cell estimate | placement |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: pipeline, units, lane ports, mute, clocks, resets, floorplan, clocking, budgets |
| doc/interface.rst | ports, registers, transfers, collisions and resets, enough to verify from |
| doc/lane_budgets.rst | lane outline, pin plan and the split of each lane port path |
| doc/top_floorplan.rst | top die, spine, memories, fences, pins, power mesh and bumps |
| doc/integration.rst | integration notes |
| doc/design_review.rst | the review of the plan and the run that covers each finding |
| doc/own_checks.rst | the project's own sign-off scripts |
| doc/verification.rst | the bench, its model and cases, and the mutants that survive the bench |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` at both levels
  signs the design off. The project writes no copy or wrapper of its
  checks.
- OpenROAD and OpenSTA, and OpenROAD-flow-scripts with its ASAP7 platform
  in `$FLOW_HOME` (synthesis only, the stages after it are the project's).
- Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs `signoff` on the RTL (lock, design, bench, mutants, coverage),
takes the lane through synthesis, floorplan and placement and holds it to
the floorplan and scan targets, synthesizes the top, runs the early
sign-off of both levels and the four-state run after reset. It prints
`N passed, N failed` at the end.

| Command | Does |
|---|---|
| `make bench` | the testbench on the RTL under signoff |
| `bash scripts/run_bench.sh` | the same runs directly in Verilator, for development |
| `make lane-final`, `make top-final` | one level to GDS |
| `make top-eco` | the timing ECO on the routed top (threshold-voltage swaps, no new wire), which `make top-final` runs before fill |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at each level and the own scripts |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and the skew schedule |

Make `build/` a link to a folder outside the checkout before a long run,
because the databases are large. Every stage of both levels, and the
lane's views for the top, reruns only when the content of its inputs
changes: a touched or freshly checked out file reruns nothing.
