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

![Placed top, lanes in two rows beside the spine of memories and fences](runs/vidalia_dpc-placed.png)

**Status: not signed off.** The lane partition passes `signoff` (SIGNOFF PASS, run record
`runs/dpc_lane-signoff.rst`). The top is routed to GDS in its second pass
(`runs/vidalia_dpc-second-pass.rst`) and its sign-off run fails only on
items that stand open in `signoff/pending`: setup -11.3 ps on two
`scan_out` paths, hold up to -25 ps in shift mode, clock slew on 18 scan
lockup latches, 37 slew misses and missing port buffers, and the record
row that only a passing run may write. The own checks add flat skew
(146.6 ps against 100), the memory clock schedule, flat setup on the
sample inputs (-60.2 ps) and muted power (16.9% against 15%).

The RTL is frozen at commit 3c12ff5 ("Give each top datapath bank its own
clock gate"). A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

## Targets and results

Figures name the run record in runs/ that made them. Lane figures come
from the flow at commit 5c986b5, top figures from the second pass of the
top (RTL of 3c12ff5, routed with the flow at commit cdffeb5, filled and
streamed at commit 250f383). Top sign-off and own-check figures are read
on the routed top; the rest are flow estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | dpc_lane-signoff |
| Top sign-off | SIGNOFF PASS | not passed: slack, clocks, electrical and record open; 27 checks pass and 3 are N/A | vidalia_dpc-second-pass |
| Lane setup / hold WNS | >= 0 | +15.7 / +4.3 ps | dpc_lane-signoff |
| Top setup WNS at placement | >= -44 ps | -10.9 ps | placement, vidalia_dpc-second-pass |
| Lane setup WNS at placement | >= -44 ps | +67.6 ps | placement |
| Top setup / hold WNS, sign-off | >= 0 | -11.3 / -25.1 ps | vidalia_dpc-second-pass |
| Flat setup / hold WNS, both levels | >= 0 | -60.2 / -7.2 ps | vidalia_dpc-second-pass |
| Throughput | 8 samples per cycle | 8 | bench run workload |
| Port-to-port latency | <= 10 cycles | 8 | bench run workload |
| Insertion delay, any flop or memory clock pin | <= 600 ps | 593.9 ps flat | vidalia_dpc-second-pass |
| Port to lane clock pin | <= 300 ps | 319 to 356 ps (estimate) | vidalia_dpc-second-pass |
| Skew on clk_core | <= 100 ps | lane 50 ps; flat 146.6 ps | dpc_lane-signoff, vidalia_dpc-second-pass |
| Memory clock offset | 100 ps early within 20 ps, <= 150 ps | 147 to 171 ps early, flat | vidalia_dpc-second-pass |
| Hold buffers | < 10% of cell area | 2.77% over all levels | vidalia_dpc-second-pass |
| SLVT share | <= 28% of cells | lane 15.8%; top 17.9%; all 15.9% | vidalia_dpc-second-pass |
| Muted standard-cell power | <= 15% of full load | 16.92% on the final netlists (11.48 of 67.86 mW) | vidalia_dpc-second-pass |
| Static IR drop | <= 3% per rail (lane 1%, top 2%) | VDD 1.11% (lane 0.15 + top 0.96), VSS 0.97% | vidalia_dpc-second-pass |
| Lane starting utilization | 52% | 52.0% | placement |
| Top channels | <= 12 um | 10.458 um | placement |
| Cells | 178,000 estimated | 12,410 a lane and 5,119 top at synthesis; 123,710 placed over all levels | vidalia_dpc-second-pass |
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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at each level and the own scripts |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and the skew schedule |

Make `build/` a link to a folder outside the checkout before a long run,
because the databases are large. Every stage reruns only when the content
of its inputs changes.
