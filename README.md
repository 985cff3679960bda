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

## Releases

| Version | Commit | Date | Signed off by | What changed |
|---|---|---|---|---|
| 1.0 | dac716d | 2026-12-26 | release run of dac716d (`runs/vidalia_dpc-release-1.0.rst`): SIGNOFF PASS at both levels, also with `--release`, and every own check | first release to chip integration: hand-off views that stand alone (constraints with numeric port delays, a skew schedule row for each memory clock, clock latency at the port registers, every view read back, manifest `runs/handoff-dac716d.txt`) |
| 1.1 | 04c7a6b | 2026-12-27 | release run of 04c7a6b (`runs/vidalia_dpc-release-1.1.rst`): SIGNOFF PASS for the lane, the 1.0 top and the ECO top, the lane and the ECO top also with `--release`, and every own check on the ECO top | the `ERROR` register (a sticky record of the cause of every SLVERR) as an ECO on the routed 1.0 top: 134 cells added, 46 removed, none moved, 345 nets routed again; lane timing views with supply pins and the scan chain report in the hand-off (manifest `runs/handoff-04c7a6b.txt`) |

![Routed lane partition (release run of commit dac716d)](runs/dpc_lane.png)

![Routed top (release run of commit dac716d, after the timing ECO), lanes in two rows beside the spine of memories and fences](runs/vidalia_dpc-final.png)

![Routed ECO top of release 1.1 (release run of commit 04c7a6b), the new cells in green and the wires of the nets routed again by layer](runs/vidalia_dpc_eco1-final.png)

**Status: signed off, release 1.1.** One `make signoff
SIGNOFF_RECORD=--record` from a clean checkout of commit 04c7a6b
(2026-12-27, 04:08 to 10:09 UTC, 6 h 1 min, exit status 0) gave SIGNOFF PASS for the lane (27
checks), the 1.0 top (30) and the ECO configuration `vidalia_dpc_eco1`
(31, `[frozen]` and every goal among them), with `record` writing
`runs/signoff.csv`; every own check passed on the ECO top. On that build
`signoff run --release` gave SIGNOFF PASS for the lane (28 checks) and the
ECO configuration (32 checks) with nothing open, and `make handoff`
built and read back the 1.1 views; these are the parts of `make
release`, each started as soon as its inputs were final (run record
`runs/vidalia_dpc-release-1.1.rst`, excerpt
`runs/release-04c7a6b-excerpt.txt`). The rebuilt lane and 1.0 top equal
release 1.0's GDS byte for byte, and the ECO layout equals the one that
the development build judged (`runs/vidalia_dpc-eco1-dev.rst`). Every
figure below comes from the 1.1 run. What 1.1 closes and leaves open is
listed in doc/releases.rst.

Release 1.1 added the `ERROR` register, a sticky record of the cause of
every SLVERR (doc/interface.rst, Error register), as an ECO on the 1.0
layout (doc/eco.rst). Releases 1.0 and 1.1 are rebuilt from their own
commits (Running, below).

**Release 1.2, in development.** The head of `main` builds release 1.2:
the same function, ports, clocks, outline, pin plan, fences, memories and
power grid, rebuilt from the RTL with the `ERROR` register in it, a clock
gate on the lane's write-register branch and on each table memory, a
threshold-voltage stage on the routed lane, and clock stages that freeze the clock network once the
tree is built. Its targets are listed in doc/releases.rst (Release 1.2).
The head's layout flow, that of commit bb71a24, which clocks each table
memory through a clock gate of its own, was built on 2026-12-28
(`runs/vidalia_dpc-1.2-dev.rst`, section Build with gated memory clocks):
SIGNOFF PASS at both levels, each run with `--record`, whose figures are
in `runs/signoff.csv`, and every own check passes. The top's `power_mw`
is 41.91 mW against the goal of 62.0; it is the mean over the bench's
workload, in which the memories are enabled in about a tenth of the
cycles, and at full load the memories' clock power is what it was
without the gates. Flat `clk_core` skew is 42.5 ps, within the 1.2
target of 60 ps, insertion delay 528.2 ps, muted power 6.72% of full
load and SLVT 1.38% of cells. Every setup and hold margin is at least
0, but four of them lost more than 5 ps against 1.1 without a traced
cause, so the build misses that part of the 1.2 timing target
(doc/releases.rst, State before the release run). One `make signoff`
from an empty build folder on commit 294df94 then gave SIGNOFF PASS at
both levels, `record` included, and every own check passed. The release run, with `--release`
and the hand-off checks, has not run on it.

Sign-off's drc checks a sample of windows. In the 1.1 run it checked 227
of the die's 1,134 windows, 51 of the middle fence's 136 and 14 of the 28
that held the ECO's new cells. The rest of the ECO's
area is covered at the metal layers by the router's rule check, which
sign-off's routing runs over the whole die, and at the cells' base layers
by lvs.

The RTL was frozen at commit 3c12ff5 and changed four times since, each
for the reason that its message names: at commit a52b725, because the
muted-power analysis (Muted power: where it goes) found 40% of muted
power in the lane's ungated term-write branch; at commit b5a478b, which
puts release 1.1's `ERROR` register into the RTL; at commit 8fdd884,
which gates the lane's write-register branch for the same analysis; and
at commit bb71a24, which clocks each table memory through a gate enabled
by its `ce_in`, because sign-off's power report charged each memory's
clock pin on every edge while the memory was idle. A
later RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## Known weaknesses

- Builds up to commit 2a24bb9 were not repeatable. At the lane's
  clock-tree stage `optimize_mirroring` mirrored 4,710 cells in one run and
  4,708 in another run of the same input, so every later result of both
  levels differed (fifth pass: sample hold at the fast corner +3.8 ps in
  one build, -5.7 ps in the other, before the ECO). Commit 41cef8f takes
  it out of the lane and top stages. Since then, builds in other checkout
  folders at the same thread counts have agreed. Two lane builds of
  41cef8f gave equal DEF at every stage and byte-equal GDS, and the
  release build of commit d30de88 gave DEF equal to the sixth pass's at
  every stage of both levels, byte-equal GDS at both levels and the same
  sign-off figures. Builds at other thread counts were not compared.
- Up to commit d30de88 the top's route stage read the constraints before
  any parasitics, so the port budgets took another reference register than
  sign-off (11 ps at the fast corner in the fourth pass), the flow's hold
  repair never loaded shift mode, and no stage looked at slew after
  detailed routing. The timing ECO mended all three. The flow now reads
  the constraints on the global-route estimate, repairs shift-mode hold in
  a session of its own, and buffers the scan input nets by design
  (doc/top_floorplan.rst). Up to release 1.1 the clock stage measured its
  port budgets once, before its repair, because OpenSTA cannot replace a
  budget given against a reference pin in one session. From 1.2 the
  clock stage repairs in two sessions at each level, and the second reads
  the budgets on the repaired database.
- The shift-mode sessions of the flow and the ECO, and the own checks in
  shift mode, read the kit's sequential cells from a run-time copy in
  `build/` without the clock gate's condition `(ENA) + (!ENA * SE)`,
  because OpenSTA passes no edge through a gate whose `SE` is held at 1.
  This is a limitation of the timer with the kit's model, and the copy is
  never committed. Up to commit d30de88 the own check `flat-timing` read
  the kit's files in shift mode, so its shift figures left out every
  register behind a gate.
- A lone `openroad` session that extracts the routed wires leaves the timer
  without them until the SPEF is read back. Up to commit d30de88 the ECO's
  slew step checked its repair that way, so its report of no pin left over
  the limit was not a measurement (sign-off measured the result).
- The flow has no slew check of its own after detailed routing other than
  the ECO's slew step. Where that step finds a pin, the detailed router
  routes every net of the top again (26 minutes in the release run of
  commit d30de88), before the clock trim and the hold sessions.
- The kit's RVT fast-corner Liberty of the simple cells is a later release
  (`asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407`, behind the 211120 name) than
  the slow and typical ones. Seven of its cells (`HAxp5`, `XNOR2x1`,
  `XNOR2x2`, `XNOR2xp5`, `XOR2x1`, `XOR2x2`, `XOR2xp5`) carry one extra
  unconditional arc per input besides every arc that the slow corner has
  (`scripts/liberty_arcs.py`). No fast arc is missing. With both corners in
  one session, as in the flow, OpenSTA reports them (STA-1111) and keeps
  only the arcs that the slow corner has, while sign-off and the own checks
  read the fast corner alone, with them. Two of the seven are used,
  `XNOR2x2_ASAP7_75t_R` (1,138 a lane, 63 in the top, 9,167 over all
  levels) and `XOR2x2_ASAP7_75t_R` (340 a lane, 36 in the top, 2,756), and
  on the release builds of commits d30de88 and d7a5197 the worst hold path through them
  kept 32.9 ps at the fast corner flat in both modes (`make fast-arcs`),
  against 5.0 ps for the worst path of all. Hold repair therefore never
  has to work through them, and they are not kept out of it.
- Sign-off's setup figure for the top reads 0 ps wherever a scan lockup
  latch borrows. Each of the 38 lockup latches takes its data from a flop
  output that also drives functional logic, so functional paths reach it
  with `scan_en` at 0, and its output ends only at scan inputs, which a
  flop ignores in functional mode. The own check `setup-margins` gives the
  margin over flops and memories without latch endpoints, which the
  targets table quotes. Paths from a latch to a flop's scan input still
  carry the borrowed time into that figure; they kept over 300 ps in the
  release run of commit d30de88.
- Up to release 1.1 the clock stage's setup repair could swap the flavour
  of cells on the `clk_core` trunk, and in the release run of commit
  d7a5197 it took the root mux, the driver and the output bank's gate
  chain to SLVT (flat skew 89.1 ps). From 1.2 both levels freeze the clock
  network once the tree is built: clock buffers, inverters and the root
  muxes are dont-touch and firmly placed, and clock gates, which repair
  must still reach through their enable and test pins, keep their master
  because every gate master is barred in the later sessions.
  `global_connect` passes over dont-touch cells, so the final stage
  releases them before it ties the supplies. `make lane-clock-changes`
  and `make top-clock-changes` list every clock cell whose master, place
  or clock net changed after the tree stage. They judge the cells' clock
  pins and outputs only, so a buffer that repair puts on a gate's enable
  net does not count.
- The hand-off constraints give each port delay as a number against the
  clock at the port, and a number equals the port registers' latency at
  one corner only, so there is one file for each mode and corner (six in
  all) rather than one for each mode. The reference register also
  differs between corners. Up to commit d7a5197 `make handoff` copied the
  committed constraints, which no timer without the sign-off helper can
  read, and wrote a top netlist that held every fill and tap cell
  (1,768,536 instances).
- The lane's timing views that the top flow and sign-off read list `VDD`
  and `VSS` as plain inputs of zero capacitance, because the lane's grid
  brings its straps out as ports and `write_timing_model` makes a plain
  pin of every port. From release 1.1 the hand-off rewrites its copy with
  `pg_pin` supplies (`make handoff-lane-views`); the flow keeps the
  written views. From 1.2 every timing view gives its level's outline as
  the cell's `area`, where `write_timing_model` gives the sum of the cell
  areas.
- Up to release 1.1 the memory clock trim was not idempotent: run again
  on the released top it swapped two more memory branch buffers, so the
  1.1 ECO left it out. From 1.2 it trims only a branch more than 8 ps
  off its offset, to within 3 ps, and the timing ECO's `trimcheck` step
  runs it again on its result and fails on any swap. The check reads the
  same parasitics as the trim, so a trim that a later extraction would
  judge differently is not caught by it. The own check `skew-schedule`
  judges the routed offsets.
- The threshold-voltage stage of the lane (`flow/dpc_lane/vt_recover.tcl`)
  leaves every cell on a path from a lane port at its flavour, because
  the port budgets are estimates of the top's paths (flat timing read the
  lane's input paths up to 71 ps worse than the lane alone in release
  1.1). The top has no such stage, and its timing ECO swaps cells only to
  mend hold.
- The lane's outline is held at release 1.0's 173 rows of 1,728 sites, so
  the starting utilization follows the synthesized area (52.03% in 1.2)
  instead of setting the outline.
- Mutants of the reset terms of clock-gate enables survive the bench
  (doc/verification.rst): three in the mutants probe of commit b5409f9,
  two in the release run, whose mutants check set the third aside by its
  rule for a memory's idle pins. They change only when a gate opens, which
  no output shows, and the bench may not reach inside the design. Over
  draw seeds 1 to 6 of release 1.1 nine more such survivors stand, and
  three equivalent compares and sums that the check could not prove in
  its time; the seven that a port can show are caught by new bench
  phases, and seed 6 now passes with 26 of 30, the bar exactly. The
  default draw's mutant 10, the reset term of a lane's table-row gate
  enable stuck at 0, was set aside by the check's rule for a memory's
  unused reads in the release run of 1.0. In the release run of 1.1 the
  rule did not set it aside on either top, its sequential proof gave
  no verdict within the check's 20 s CPU limit, and it counted as a
  survivor: 27 of 30 against the bar of 26 (doc/verification.rst gives
  why no output shows it). Why the check takes its rule in some runs and
  not in others was not found. On the 1.2 RTL the default draw caught 28
  of 30 in `make ci-function` and set mutant 10 aside by the rule again.

## Targets and results

The table gives the last release. Every figure comes from the release
run of commit 04c7a6b (release 1.1,
`runs/vidalia_dpc-release-1.1.rst`): sign-off at each level, the own
checks on the ECO top, `make handoff`, and the flow's own reports in that
run's build, which equal release 1.0's. Sign-off and own-check figures are
read on the routed layout. Figures that the flow reports are its own
estimates and say so. Paths into or out of the table memories rest on its
typical-only model and are estimates. The run record compares every
target with release 1.0.

| Target | Limit | Measured in the 1.1 run |
|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks and `record` written; PASS with `--release`, 28 checks |
| Top sign-off | SIGNOFF PASS | ECO top PASS, 31 checks and `record` written; PASS with `--release`, 32 checks; 1.0 top PASS, 30 checks and `record` written |
| Lane setup / hold WNS | >= 0 | +35.5 / +5.0 ps (sign-off) |
| Lane setup WNS at placement | >= -44 ps | +96.6 ps (flow, worst path group) |
| Top setup / hold WNS | >= 0 | setup over flops and memories +53.8 ps func, +788.7 ps shift (sign-off reads 0 ps at a borrowing scan lockup latch); hold +5.3 ps in both modes |
| Flat setup / hold WNS, both levels | >= 0 | setup over flops and memories +9.9 ps func, +788.7 ps shift; hold +5.0 ps in both modes |
| Setup and hold through the `ERROR` register | >= 0 | setup +459.2 ps, hold +10.6 ps (worst of both modes at SS and FF, `make eco-paths`) |
| ECO changes | goals of the ECO configuration | 134 cells added (<= 140), 46 removed (<= 46), 0 moved (0), 345 nets routed again (<= 350); `[frozen]` classes kept |
| Throughput | 8 samples per cycle | 8 (bench `workload`) |
| Port-to-port latency | <= 10 cycles | 8 (bench) |
| Insertion delay, any flop or memory clock pin | <= 600 ps | 528.1 ps flat |
| Port to lane clock pin | <= 300 ps (plan budget) | 245.2 to 268.7 ps (flow, final report; the ECO keeps the tree) |
| Lane clock pin to lane flop | <= 270 ps (plan budget) | 219.4 to 254.7 ps (lane flow, final report) |
| Skew on clk_core | <= 100 ps | lane 35.3 ps (lane flow, final report); flat 89.1 ps |
| Memory clock offset | 100 ps early within 20 ps, <= 150 ps | 95.2 to 103.5 ps early, flat, each pin in the skew schedule |
| Clock latency at the port registers (SS / FF, mean) | reported | samples 473.1 / 294.3 ps, DAC outputs 443.9 / 284.3 ps, AXI inputs 521.5 / 301.9 ps, AXI outputs 521.4 / 301.3 ps (doc/integration.rst) |
| Hand-off constraints against sign-off's | equal within 1 ps | within 0.001 ps at every port, mode and corner |
| Hold buffers | < 10% of cell area | 2.33% over all levels in release 1.1, counting only buffers named `holdN`; 3.05% on the 1.2 build with gated memory clocks, counting every hold step's buffers |
| SLVT share | <= 28% of cells | lane 18.08%; top 14.36%; all 17.77% |
| Muted standard-cell power | <= 15% of full load | 11.35% (7.3122 of 64.4188 mW) |
| Static IR drop | <= 3% per rail (lane 1%, top 2%) | VDD 1.064%, VSS 0.988% (lane and top added) |
| Lane starting utilization | 52% | 51.99% (floorplan) |
| Die outline | lane <= 4,700 um2, top <= 110,000 um2 | lane 4,665.7 um2 (95.472 x 48.870 um); top 109,181.6 um2 (417.744 x 261.360 um) |
| Top channels | <= 12 um | 10.512 um between every pair of lanes (floorplan check on the release 1.0 build; the rebuilt top's GDS equals it and the ECO freezes placement) |
| Cells | 178,000 estimated | 12,338 a lane and 5,195 top at synthesis; 124,077 placed over all levels |
| TERMS | 1 to 3, planned 2 | 3 (RTL parameter) |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: pipeline, units, lane ports, mute, clocks, resets, floorplan, clocking, budgets |
| doc/interface.rst | ports, registers, transfers, collisions and resets, enough to verify from |
| doc/lane_budgets.rst | lane outline, pin plan and the split of each lane port path |
| doc/top_floorplan.rst | top die, spine, memories, fences, pins, power mesh and bumps |
| doc/integration.rst | integration notes |
| doc/design_review.rst | the review of the plan and the run that covers each finding |
| doc/own_checks.rst | the project's own sign-off scripts and the hand-off read-back |
| doc/skew_schedule.rst | the skew schedule of release 1.1, generated by `make handoff` in its release run |
| doc/eco.rst | release 1.1 as an ECO on the 1.0 layout: patch, synthesis, netlist difference, layout stages, what sign-off keeps |
| doc/releases.rst | what each release closes and leaves open |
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
- z3 and GNU patch, for the ECO method: patch applies an ECO's patch to
  a copy of the sources, and z3 proves the netlist difference.

## Running

The test command, which CI runs on every landing:

    bash .ci/run

It runs `signoff` on the RTL (lock, design, bench, mutants, coverage),
checks that the ECO method refuses its bad inputs (`make
eco-netlist-cases`), takes the lane through synthesis, floorplan and
placement and holds it to the floorplan and scan targets, synthesizes the
top, and runs the early sign-off of both levels and the four-state run
after reset. It prints `N passed, N failed` at the end.

| Command | Does |
|---|---|
| `make bench` | the testbench on the RTL under signoff |
| `bash scripts/run_bench.sh` | the same runs directly in Verilator, for development |
| `make lane-final`, `make top-final` | one level to GDS |
| `make top-eco` | the timing ECO on the routed top (a slew buffer where a routed pin needs one, memory clock trims and threshold-voltage swaps), which `make top-final` runs before fill |
| `make signoff` | both levels from a clean checkout to GDS with their views, `signoff` on each, then the own scripts on the top beside the reports listed in `SIGNOFF_REPORTS` (the top's pictures), and after them the reports in `SIGNOFF_OWN_REPORTS`, which read what the own scripts write |
| `make handoff` | after `make signoff`: the hand-off views of the top and the lane in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, constraints of each mode and corner, skew schedule, port latency, scan chains), each read back, and the manifest `runs/handoff-COMMIT.txt` (Integration notes) |
| `make release` | after `make signoff`: `signoff run --release` on the lane and the top, and `make handoff`, side by side |
| `make eco-cases` | the ECO method's bad inputs, each of which must be refused for its own reason; the patch stage's case needs the routed top |
| `make eco-signoff ECO_PATCH=eco/NAME.patch` | an ECO on the routed top of the same build, from the patch to GDS, its sign-off, the own scripts and its reports (Release 1.1 ECO, section A later ECO on the 1.2 layout) |

`make signoff` builds the lane first, because the top reads its views.
The lane's sign-off then runs beside the top's flow, and the top's
sign-off starts once both have ended, since its levels check reads the
lane's verdict. Every part runs even when an earlier one misses, so that
one run gives every figure, and the exit status fails if any part failed.
Set `SIGNOFF_RECORD=--record` in a run whose figures have moved, so that
both sign-off runs write their rows of `runs/signoff.csv`.

A release is one `make signoff` from a clean checkout with an empty
`build/` folder, followed by `make release` on that build. The head of
`main` builds release 1.2. Releases 1.0 and 1.1 are rebuilt the same way
from their own commits, dac716d and 04c7a6b, which hold the flow, the
sign-off configurations and the hand-off of their time. At commit 04c7a6b
`make signoff` rebuilds the 1.0 layout and places the `ERROR` register on
it as an ECO, and `make release` hands off the ECO top. To rebuild
release 1.1, for example:

    git clone <repository> vidalia-dpc-1.1
    cd vidalia-dpc-1.1
    git checkout 04c7a6b
    ln -s <empty folder on a large disk> build
    make signoff
    make release

Note that `make -n signoff` does not only print: its recipe calls make,
so make runs it, and on a build that already has a top GDS it starts
the top's sign-off, which empties its folder.

Make `build/` a link to a folder outside the checkout before a long run,
because the databases are large. Every stage of both levels, and the
lane's views for the top, reruns only when the content of its inputs
changes: a touched or freshly checked out file reruns nothing.
