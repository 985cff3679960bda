Vidalia-DPC, closure at the cause (release run of commit d7a5197)
=================================================================

The release run of commit d30de88 passed sign-off with the timing ECO
mending three blind spots of the top flow: a scan input pin at 401 ps of
slew after detailed routing, port budgets read before any parasitics at
the route stage, and shift-mode hold that the flow never loaded. Commit
d511a2c fixes each at its cause, and commit d7a5197 joins the supplies of
the new scan input buffers (see below). This run is one ``make signoff``
from a clean checkout of d7a5197 into an empty build folder, on
2026-12-26 from 02:29 to 05:57 UTC (3 h 28 min, 8 threads, pinned to
eight cores, exit status 0). The excerpt of its console log is
``runs/release-d7a5197-excerpt.txt``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Lane
     - Top
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 31 checks
   * - Setup WNS (SS), flops and memories
     - +35.5 ps (sign-off, at a clock gate enable); +51.6 ps over flops and memories
     - +53.8 ps over flops and memories; sign-off reads 0 ps at a borrowing lockup latch
   * - Hold WNS (FF)
     - +5.0 ps
     - +5.3 ps (func and shift)
   * - Router DRC after detailed routing
     - 0
     - 0
   * - Cell area
     - 2,566.7 um2
     - 1,359.2 um2
   * - Die area (goal 4,700 and 110,000 um2)
     - 4,665.7 um2
     - 109,181.6 um2

Before and after
----------------

Both columns are release runs from a clean checkout at 8 threads. The
setup margins over flops and memories come from the own check
``setup-margins``, which was run on the earlier build after the fact.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - d30de88
     - d7a5197
   * - Slew-step buffers in the ECO
     - 1 (and a new detailed route of the whole top, 26 min)
     - 0
   * - ECO hold swaps
     - 1 (shift mode, fast corner, ``port_buffer_smp_data_127_``)
     - 0 in every mode and corner
   * - ECO memory clock trims
     - 4
     - 4
   * - Lane setup / hold (sign-off)
     - +35.5 / +5.0 ps
     - +35.5 / +5.0 ps (layout byte-equal)
   * - Top setup, sign-off
     - 0 ps at a borrowing latch
     - 0 ps at a borrowing latch
   * - Top setup over flops and memories, func / shift
     - +29.8 / +787.9 ps
     - +53.8 / +788.7 ps
   * - Lane setup over flops and memories, func / shift
     - +51.6 / +2,748.3 ps
     - +51.6 / +2,748.3 ps
   * - Flat setup over flops and memories, func / shift
     - +7.2 / +787.9 ps
     - +10.2 / +788.7 ps
   * - Top hold, func / shift (sign-off, FF)
     - +5.1 / +4.6 ps
     - +5.3 / +5.3 ps
   * - Flat hold, func / shift (FF)
     - +5.0 / +11.2 ps (shift without the gated registers)
     - +5.0 / +5.0 ps
   * - Route-stage port report against sign-off, same database
     - not reported
     - 63.2 / 63.24 ps setup, 8.2 / 8.24 ps hold
   * - Insertion delay, flat
     - 536.1 ps
     - 525.5 ps
   * - Skew on ``clk_core``, flat
     - 57.6 ps
     - 89.1 ps
   * - Memory clock offsets
     - -94.2 to -101.7 ps (balanced 508.5)
     - -95.2 to -103.5 ps (balanced 495.5)
   * - Hold-buffer area
     - 2.33%
     - 2.33%
   * - SLVT share, lane / top / all
     - 18.08 / 14.26 / 17.77%
     - 18.08 / 14.32 / 17.77%
   * - Placed cells over all levels
     - 123,857
     - 123,989
   * - Top cell area
     - 1,359.2 um2
     - 1,359.2 um2
   * - Muted power
     - 11.30% (7.2720 of 64.3452 mW)
     - 11.33% (7.2940 of 64.4011 mW)
   * - IR drop, VDD / VSS, both levels
     - 1.063 / 0.988%
     - 1.064 / 0.988%
   * - Die area, lane / top
     - 4,665.7 / 109,181.6 um2
     - 4,665.7 / 109,181.6 um2
   * - Run time
     - 3 h 51 min
     - 3 h 28 min

Slew after detailed routing
---------------------------

The scan pins stand together at the middle of the south edge, and each
chain's flops lie over its own lane column. Repair had buffered the net
from ``scan_in[12]`` on its placement estimate, and the router took its
last 330 um on low metal. The scan stage now places a ``BUFx12f`` at the
spine's south edge above each pin and one every 120 um to the chain head
(52 buffers for the 32 chains), kept from later repair. The first try,
``BUFx4`` cells every 50 um, took 375 ps from pin to head at the slow
corner and missed the 400 ps functional budget of ``scan_in`` by 68 ps at
global route, so the step and the cell were changed before this run. In
this run the ECO's slew step, which now runs before the clock trim and
the hold sessions, found no pin over 288 ps and placed nothing::

   eco: 0 pins over 288 ps of slew or their Liberty limit

Sign-off's worst slew is now 219.6 ps, at the first scan input buffer of chain 19 against the limit of 320 ps.

Constraints after parasitics
----------------------------

The route stage reads the constraints once with ideal budgets before
routing and again on the global-route estimate. It ends with a port
report, one corner a session, with the parasitics read before and after
the constraints as sign-off reads them. ``signoff run --only timing`` was
run on this build's ``5_route.odb`` (sign-off's database path linked to
it in a scratch folder), and the two agree within 0.05 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure on ``5_route.odb``
     - Route stage
     - Sign-off
   * - Setup at the DAC outputs, SS
     - 63.2 ps at ``dac_sel[326]``
     - 63.24 ps at ``dac_sel[326]``
   * - Hold from the sample inputs, FF
     - 8.2 ps at ``sample[127]``
     - 8.24 ps at ``sample[127]``

Two faults of the first version of the report were found on the
d30de88 build's ``5_route.odb``, where sign-off read 36.96 ps and
4.02 ps. Extraction alone leaves the timer without the wires, so the
report first read 198.8 and 3.6 ps; with the SPEF read back only after the
constraints, the reference register was chosen without wires and it read
45.4 and 12.2 ps; with the SPEF read before and after, 37.0 and 4.0 ps.

Shift-mode hold
---------------

After the functional repair at global route, a session of its own loads
the shift constraints, with the sequential cells from the run-time copy
in ``build/vidalia_dpc/lib``. It buffered 13 sample registers whose shift
hold at the global-route estimate lay between 13.4 and 14.9 ps, under the
sample registers' 15 ps margin, each with at least 71 ps of functional
setup slack, and left no endpoint under 5 ps. On the routed top the ECO's
six hold sessions made no swap. Its only changes are the clock trims of
four memory branches::

   eco: u_sram0 clock offset -112.6 -> -96.2 ps (intended -100.0, 3 branch buffers)
   eco: u_sram2 clock offset -95.2 -> -104.8 ps (intended -100.0, 5 branch buffers)
   eco: u_sram4 clock offset -93.7 -> -103.3 ps (intended -100.0, 6 branch buffers)
   eco: u_sram7 clock offset -114.7 -> -98.2 ps (intended -100.0, 5 branch buffers)

The trims stay: the memory branches are built in whole buffer stages of
about 30 ps, so the tree stage leaves an offset up to 15 ps off.

Development build
-----------------

The same top was built first from the release build of d30de88's lane,
and ``signoff run`` on it failed grid and ir: the 52 scan input buffers
had no supply, because global connection skips a cell that is marked do
not touch. Commit d7a5197 joins the supplies before the mark. Two other
faults were met and fixed before commit d511a2c: ``insert_buffer`` stops
with a floating-point fault in a session whose detailed placer has not
run, and a net marked do not touch cannot take a hold buffer, so the
last net into each chain head stays open to hold repair.

Not covered
-----------

* The clock stage's setup repair swapped the flavour of cells on the
  ``clk_core`` trunk (the root mux, the driver and the output bank's gate
  chain, LVT to SLVT), which brought the output bank's registers about
  40 ps earlier than the balance intended. Flat skew rose from 57.6 to
  89.1 ps, within the limit of 100 ps. Keeping repair off the clock
  network would change the whole top after the tree, and no run was left
  for it in this session.
* The mutants check of the top drew the same two survivors as the release
  run of commit d30de88 (15 and 16, the reset terms of the lane and top
  datapath gate enables) and set mutant 10 aside by its rule for a
  memory's idle pins. Its bars were met.
* drc ran the deck on 227 of the top's 1,134 windows and 36 of the lane's
  50, as sign-off draws them; 109,874 markers on the top and 12,149 on the
  lane lie in rules that stock blocks break and are not judged.
* ``runs/signoff.csv`` was not renewed. The record check passed, with
  every figure within its 2% (top hold 5.347 ps against 1.087 recorded,
  wire length 441,886 um against 440,173), and a renewal needs a further
  sign-off run with ``--record``, for which no time was left.
* The clock stage still measures the port budgets once, on the placement
  estimate before its repair.
