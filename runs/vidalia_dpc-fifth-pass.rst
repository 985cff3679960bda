Vidalia-DPC, fifth pass
=======================

This pass ran the fourth pass's flow with the two fixes of commit 7f6fb59
(an LVT buffer at the ``clk_scan`` port; 15 ps of hold kept at the sample
registers at routing) through a whole ``make signoff`` from a clean
checkout, and added the timing ECO stage and a GDS fix that the results
called for. Figures are at the slow corner (SS) for setup and the fast
corner (FF) for hold unless a line says otherwise.

Runs
----

* Clean checkout of commit b5409f9, ``make signoff`` into an empty build
  folder, 05:24 to 10:09 UTC (4 h 45 min); excerpt in
  ``runs/release-b5409f9-excerpt.txt``.
* The development build of the same flow: its lane was built in the
  previous session from the same inputs (equal input hashes), its top
  routed again 05:24 to 06:41. It then took the timing ECO, the final stage
  and sign-off in a second build folder.
* The clean checkout's routed top (copied with its lane at the routed
  stage) taken through the timing ECO, fill, GDS and sign-off with the
  flow at commit b2015ec.

What the clean checkout gave
----------------------------

* Lane: SIGNOFF PASS, 27 checks.
* Top: SIGNOFF FAIL. Hold at FF missed by 5.7 ps in functional mode (53
  sample registers, ``smp_data`` to ``u_prefix/sample``) and by 3.3 ps in
  shift mode (21 of them); ``electrical`` failed only on its stale pending
  row (the ``clk_scan`` port buffer passed); ``record`` open. Setup in both
  modes, drc, lvs, routing, clocks, power and IR passed.
* Own checks: flat hold in functional mode at the fast corner -0.8 ps
  (TNS -1.6 ps); the skew schedule missed on ``u_sram4``, whose clock came
  74.1 ps early against 100 +- 20 ps intended (the flow's own report at
  global route read 88.0 ps). Insertion 544.2 ps, skew 62.4 ps, hold buffers
  2.31%, SLVT 17.79%, muted power 11.32%, IR 1.066% (VDD) and 0.987% (VSS),
  and scan shift through every chain of both levels passed.

Causes found
------------

* The two builds of one commit diverge at the lane's clock-tree stage: the
  synthesized netlists (but for the source paths they name), the lane's
  placement and its scan netlist were equal, and six cells of the lane
  took other orientations after the clock-tree stage's detailed placement
  and mirroring. Every later result of both levels differs from there, the
  top's from its placement on. The 15 ps sample-hold margin at routing
  left +3.8 ps at FF on the development top, read the way sign-off reads
  it, and -5.7 ps on the clean one.
* The top's stages read the constraints before any parasitics. The port
  budgets follow the mean clock arrival, measured when the constraints are
  read, so the flow and sign-off reference the sample inputs to different
  registers (11 ps apart at FF in the fourth pass). Read the way sign-off
  reads them, the fourth pass's routed top gave sign-off's own hold figures
  to 0.1 ps (run record ``vidalia_dpc-eco-trial``).
* Sign-off's lvs failed the first ECO'd development top on a 6 nm stub of
  M2 (``gds/wires`` at 409.836, 204.777 um): the DEF gives a wire's end
  extension to the whole path and the database to each segment, so where
  a short last segment ends with no extension the segment before it
  reaches further in the database than in the GDS. The routed database
  already held the stub; the clean top had none.
* The first ECO wrote the database after extracting it, and extraction
  rewrites the encoding of the wires it reads (43,653 wire boxes of the
  nets with an end extension became 44,704). Sign-off of that development
  top failed routing (M2 minimum area 7,764; corner spacing on M2 to M6)
  and drc (V1 enclosure 5,448; corner spacing on M2 and M3), while slack,
  electrical, lvs, clocks, power, IR and every function check passed.

What changed
------------

* A timing ECO stage between routing and fill (commits 07d2632, b2015ec):
  threshold-voltage swaps only, one mode and corner a session, the
  constraints read after the extracted parasitics, the clock gate's
  ``SE`` condition taken out of a run-time copy of the sequential Liberty,
  and the routed database passed on unchanged by the extraction step.
* The stream adds the database's own wire boxes of every net with an
  explicit end extension to the top cell (commit ae22b01).
* Make: the top's synthesis, floorplan, placement and the lane's views
  rerun on a change of content only; one stream script for both levels.

The timing ECO on the clean top
-------------------------------

On the clean checkout's routed top the ECO swapped 231 cells from LVT to
RVT in four rounds, all in functional mode at FF, and read hold there
-5.7 ps before and +1.1 ps after (five endpoints stayed under its 4 ps
margin with no cell left to swap); shift mode at FF read +3.4 ps and no
other mode or corner had a miss; setup at SS was unchanged. The top
cell's routing layers in its GDS (M1 to M7 and their vias) came out
identical to those of the clean checkout's GDS, which had passed drc,
lvs and routing.

Sign-off of that top (``signoff run signoff/vidalia_dpc.toml --record``,
8 threads, 10:08 to 11:10 UTC) gave SIGNOFF PASS with 30 checks passed
(frozen, antenna and faults not applicable, record written to
``runs/signoff.csv``): worst setup 0 ps (a lockup latch that borrows),
worst hold +1.087 ps, 11,378 timed endpoints, 65.31 mW, cell area
1,360.5 um2. Its summary lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 114 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 364 s
   PASS  crossings    3 of 3 items passed, 429 s
   PASS  placement    4 of 4 items passed, 439 s
   PASS  coverage     3 of 3 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 979 s
   PASS  grid         7 of 7 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  power        4 of 4 items passed, 1969 s
   PASS  macros       11 of 11 items passed, 2183 s
   PASS  routing      6 of 6 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2438 s
   PASS  parasitics   3 of 3 items passed, 2953 s
   PASS  electrical   13 of 13 items passed, 2953 s
   PASS  slack        42 of 42 items passed, 2954 s
   PASS  corners      11 of 11 items passed, 2954 s
   PASS  ir           2 of 2 items passed, 3339 s
   PASS  exceptions   3 of 3 items passed, 3520 s
   PASS  clocks       13 of 13 items passed, 3520 s
   PASS  constrained  19 of 19 items passed, 3520 s
   PASS  sdc          22 of 22 items passed, 3522 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vidalia_dpc: 30 passed; not applicable: frozen, antenna, faults, record

Own checks on that top: flat timing passed in both modes at both
corners (hold +3.1 ps in functional mode at the fast corner), insertion
544.2 ps, skew 62.4 ps, cell mix (hold buffers 2.31%, SLVT 17.79%,
123,809 cells) and IR drop (1.066% VDD, 0.987% VSS) passed; the memory
clock schedule missed on ``u_sram4`` (74.1 ps early, as before the ECO,
which swaps no clock cell). Muted power passed (11.31%, 7.27 of
64.31 mW) and the lane's scan shift passed; the top's scan shift was still
running when this record was written and is not reported here.

The layout pictures in ``runs/`` (``vidalia_dpc-placed.png``,
``vidalia_dpc-final.png``) showed this top (the clean checkout's placement,
and its final layout after the ECO) until the sixth pass drew them again
from its own build.
