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
`runs/dpc_lane-signoff.rst`). The top's second pass (`runs/vidalia_dpc-second-pass.rst`)
gives each datapath bank its own clock gate and rebuilds the clock tree:
the worst insertion falls to 575 ps at global route (cap 600 ps), but
skew (117 ps, estimated) and the lane clock pins (319 to 356 ps against a
300 ps budget) still miss, and setup misses by 89 ps on the functional
budget of `scan_out` and on the sample inputs. Every open item is in
`signoff/pending`.

The RTL is frozen at commit 3c12ff5 ("Give each top datapath bank its own
clock gate"). A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

## Targets and results

Figures name the run record in runs/ that made them. Lane figures come
from the flow at commit 5c986b5, top figures from the flow at commit
cdffeb5 (RTL of 3c12ff5). Top figures are flow estimates at global route
of the second pass, not sign-off results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 26 checks | dpc_lane-signoff |
| Top sign-off | SIGNOFF PASS | not run | vidalia_dpc-first-pass |
| Lane setup / hold WNS | >= 0 | +15.7 / +4.3 ps | dpc_lane-signoff |
| Top setup WNS at placement | >= -44 ps | -10.9 ps | placement, vidalia_dpc-second-pass |
| Lane setup WNS at placement | >= -44 ps | +67.6 ps | placement |
| Top setup / hold WNS at global route | >= 0 | -89.3 / -20.6 ps | vidalia_dpc-second-pass |
| Throughput | 8 samples per cycle | 8 | bench run workload |
| Port-to-port latency | <= 10 cycles | 8 | bench run workload |
| Insertion delay, any flop or memory clock pin | <= 600 ps | lane 256 ps from its pin; top 575 ps (estimate) | dpc_lane-signoff, vidalia_dpc-second-pass |
| Port to lane clock pin | <= 300 ps | 319 to 356 ps (estimate) | vidalia_dpc-second-pass |
| Skew on clk_core | <= 100 ps | lane 50 ps; flat 117 ps (estimate) | same |
| Memory clock offset | 100 ps early within 20 ps, <= 150 ps | 85 to 111 ps early (estimate) | vidalia_dpc-second-pass |
| Hold buffers | < 10% of cell area | lane 1.8%; top 1.1% (estimate) | same |
| SLVT share | <= 28% of cells | lane 16.2%; top 17.9% | same |
| Muted standard-cell power | <= 15% of full load | 12.2% on placed netlists, unchecked | own_checks |
| Static IR drop | <= 3% per rail (lane 1%, top 2%) | lane 0.16%; top not run | dpc_lane-signoff |
| Lane starting utilization | 52% | 52.0% | placement |
| Top channels | <= 12 um | 10.458 um | placement |
| Cells | 178,000 estimated | 12,410 a lane and 5,119 top at synthesis; about 118,000 placed over all levels | placement |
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
