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

![Routed top (third pass), lanes in two rows beside the spine of memories and fences](runs/vidalia_dpc-final.png)

**Status: not signed off.** The lane partition passes `signoff` (SIGNOFF
PASS, run record `runs/dpc_lane-signoff.rst`), and passed it again from a
clean checkout. The top is routed to GDS in its third pass
(`runs/vidalia_dpc-third-pass.rst`) and its sign-off run fails only on
items that stand open in `signoff/pending`: setup -8.7 ps on two reset
paths into the output bank, shift-mode hold down to -15.0 ps on the sample
inputs, clock slew of 62.3 ps (limit 60) on four lane lockup latches,
slew on the `scan_mode` net and one repair buffer, and the record row that only a passing run
may write. The own checks pass on insertion, skew, the memory clock
schedule, cell mix and scan shift, and miss on flat setup (-13.7 ps) and
muted power (17.06% against 15%).

A whole `make signoff` from a clean checkout has not yet completed: the
one at commit 9dadfab took the lane to SIGNOFF PASS and was stopped in the
top's detailed route (see the third-pass record).

The RTL is frozen at commit 3c12ff5 ("Give each top datapath bank its own
clock gate"). A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message. The muted-power analysis
gives such a reason for a clock gate on the lane's term-write branch,
which is not made yet.

## Targets and results

Figures name the run record in runs/ that made them. Lane figures come
from the flow at commit 5c986b5, top figures from the third pass of the
top (RTL of 3c12ff5, flow at commit f8e92c0). Top sign-off and own-check
figures are read on the routed top; the rest are flow estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | dpc_lane-signoff |
| Top sign-off | SIGNOFF PASS | not passed: slack, clocks, electrical and record open | vidalia_dpc-third-pass |
| Lane setup / hold WNS | >= 0 | +15.7 / +4.3 ps | dpc_lane-signoff |
| Top setup WNS at placement | >= -44 ps | +4.6 ps | vidalia_dpc-third-pass |
| Lane setup WNS at placement | >= -44 ps | +67.6 ps | placement |
| Top setup / hold WNS, sign-off | >= 0 | -8.7 / -15.0 ps | vidalia_dpc-third-pass |
| Flat setup / hold WNS, both levels | >= 0 | -13.7 / +3.0 ps | vidalia_dpc-third-pass |
| Throughput | 8 samples per cycle | 8 | bench run workload |
| Port-to-port latency | <= 10 cycles | 8 | bench run workload |
| Insertion delay, any flop or memory clock pin | <= 600 ps | 547.7 ps flat | vidalia_dpc-third-pass |
| Port to lane clock pin | <= 300 ps | 270 to 290 ps (flow, routed) | vidalia_dpc-third-pass |
| Skew on clk_core | <= 100 ps | lane 50 ps; flat 70.5 ps | dpc_lane-signoff, vidalia_dpc-third-pass |
| Memory clock offset | 100 ps early within 20 ps, <= 150 ps | 97.5 to 117.9 ps early, flat | vidalia_dpc-third-pass |
| Hold buffers | < 10% of cell area | 2.79% over all levels | vidalia_dpc-third-pass |
| SLVT share | <= 28% of cells | lane 15.76%; top 16.90%; all 15.84% | vidalia_dpc-third-pass |
| Muted standard-cell power | <= 15% of full load | 17.06% on the third-pass final netlists (11.58 of 67.88 mW) | vidalia_dpc-third-pass, muted-power-analysis |
| Static IR drop | <= 3% per rail (lane 1%, top 2%) | VDD 1.11% (lane 0.15 + top 0.96), VSS 1.01% | vidalia_dpc-third-pass |
| Lane starting utilization | 52% | 52.0% | placement |
| Top channels | <= 12 um | 10.458 um | placement |
| Cells | 178,000 estimated | 12,410 a lane and 5,119 top at synthesis; 124,059 placed over all levels | vidalia_dpc-third-pass |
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
