Top floorplan
=============

The top, ``vidalia_dpc``, places its eight lanes in two rows of four and
runs a spine of table memories and shared logic between them from west to
east. Samples enter on the west edge and the DAC words leave on the east
edge, so a vector crosses the die once along the spine. Every size below
follows from the lane outline and the memory outline, and
``flow/vidalia_dpc/floorplan.tcl`` computes it again whenever the lane
changes. The figures in this document are those of the release 1.0 run, with the
lane outline of 95.472 x 48.870 um.

Die and spine
-------------

The lanes stand flush with the core edges, north lanes with their top edge
on the core's top edge and south lanes with their bottom edge on the core's
bottom edge. The core is 2.16 um inside the die on every side, which is
eight rows and forty sites.

The column pitch is the lane width plus a 10 um channel, rounded up to a
multiple of 0.576 um. That is the least common multiple of the M3, M5 and
M7 track pitches, so every lane's pins land on track. The core width is three column pitches
plus one lane width. The die height is the die width divided by 1.6,
rounded up to a whole number of row pairs. What the two lane rows leave of the core height is
the spine.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
     - Value
   * - Lane
     - from the lane's abstract
     - 95.472 x 48.870 um
   * - Column pitch
     - lane width + 10 um, on the 0.576 um grid
     - 105.984 um
   * - Channel between lanes
     - column pitch - lane width
     - 10.512 um
   * - Core width
     - 3 column pitches + lane width
     - 413.424 um
   * - Die
     - core + 2 x 2.16 um, height = width / 1.6
     - 417.744 x 261.360 um (1.598:1)
   * - Spine height
     - core height - 2 lane heights
     - 159.300 um
   * - Memory row
     - 84 um memories centred in the spine
     - 37.7 um of spine above and below

The channels between lanes are the only plain channels of the top, and
the specification allows at most 12 um. The rounding adds less than
0.576 um to the 10 um channel for any lane width.

Table memories
--------------

Each lane column has two memories back to back on the spine centre line,
centred under the column. Their pins are all on one long edge, on M4, with
the read data at one end and the clock at the other. The north lane's
memory is placed MX, so its pins face west and its read data leave at its
north end, next to the north lane's pins. The south lane's memory is placed
MY, so its pins face east and its read data stay at its south end, next to
the south lane's pins. Rows are cut 2 um round every memory and every lane,
and nothing else keeps the logic away from the pin edges, so hold buffers
on the memory inputs can stand right beside them.

Spine logic
-----------

Three inclusive fences hold the shared logic in place. Members must stay
inside their fence, and repair buffers may join them there.

.. list-table::
   :header-rows: 1

   * - Fence
     - Modules
     - x range
   * - west
     - ``u_prefix`` (T1, prefix sums, T2)
     - core edge to 2 um before the first memory pair
   * - middle
     - ``u_pointer``, ``u_config``, ``u_axi_slave``, the three reset
       synchronizers
     - the die centre, 6 um clear of the memory pairs on each side
   * - east
     - ``u_output_bank`` (T3)
     - 2 um after the last memory pair to the core edge

Every fence spans the spine height less 2 um at each lane row. The reset
synchronizers sit in the middle because their outputs reach all eight
lanes and both ends of the spine. Repair buffers between the fences are
placed freely. The bank clock gates belong to no fence, and the clock
stage moves each of them to the middle of its bank's registers.

Pins
----

West and east pins are on M4 and M6 and lie along the spine, 4 um clear of
the lane rows. North and south pins are on M7, which crosses the lanes,
because the lanes own M1 to M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Span
   * - west
     - ``smp_data``, ``smp_valid``
     - 129
     - spine height
   * - east
     - ``dac_sel``, ``dac_bin``
     - 592
     - spine height
   * - north
     - ``axi_*``, ``clk_core``, ``clk_cfg``, ``clk_scan``, ``scan_mode``,
       ``core_rst_n``, ``cfg_rst_n``
     - 120
     - 120 um round the middle
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 65
     - 80 um round the middle

``clk_scan`` and ``scan_mode`` stand beside the other clocks, because all
of them go to the root clock muxes under the north edge. Until the third
pass they were on the south edge: ``clk_scan`` then crossed the die and
reached the muxes about 75 ps after ``clk_core``, and the on-chip variation
of that longer path cost 17 ps of shift-mode hold at the sample inputs
(-15.0 ps at the fast corner), while the ``scan_mode`` wire reached the
muxes with 365 ps of slew at the slow corner.

The east edge is the densest. Its 592 pins along 151 um need a slot every
0.26 um, against a track every 0.048 um on M4 and 0.064 um on M6, so pins
are kept two tracks apart.

Power grid
----------

The top routes signals on M1 to M7, and M8 and M9 carry only the mesh.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (VDD to VDD)
     - Joins
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
     - standard cells
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - rails, memory M4 supply bars
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - M5 and M7
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - lane M6 supply straps, M6 and M8
   * - M8
     - horizontal
     - 1.6 um
     - 8.0 um
     - M7 and M9
   * - M9
     - vertical
     - 1.6 um
     - 8.0 um
     - bumps

M5 and M6 stop at the lanes and pass over the memories, whose obstructions
end at M4. M7 is kept sparse, 10% of its tracks, because the AXI and clock
nets cross the lanes on it. Each lane strap meets an M7 strap of its own
net every 10.8 um, nine times across the current lane. On M8 and M9 each
net covers 20% of the layer. The vias from M6 to M7 use a cut pitch of
0.078 um, and those above M7 a pitch of 0.114 um, to meet the cut spacing
rules.

Bump grid
---------

The supply enters through bumps on M9. Each rail has a bump every 50 um in
x and in y, and the VSS grid is offset from the VDD grid by 25 um in both,
so every bump has its four nearest neighbours on the other rail, 35 um
away. The VDD grid is centred on the die, and a bump whose 16 um pad would
cross the die edge is left out. A bump feeds the M9 straps of its own net
under its pad, which is two straps at the 8 um pitch (one for the VDD
bumps at x = 8.899 um, whose pad reaches only one strap).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump x (um)
     - Bump y (um)
     - Bumps
   * - VDD
     - 8.899 + 50k, k = 0 to 8
     - 30.680 + 50k, k = 0 to 4
     - 45
   * - VSS
     - 33.899 + 50k, k = 0 to 7
     - 55.680 + 50k, k = 0 to 3
     - 32

The power grid stage writes the 149 feed points to
``build/vidalia_dpc/reports/power_sources.toml`` in the form that the
sign-off configuration takes as ``power.sources``. The 2% of static drop
that the specification leaves to the top is counted from these points.

Scan chains
-----------

The top stitches its own 1,172 scan flops in front of the lane chains, so
every chain ``n`` from ``scan_in[n]`` to ``scan_out[n]`` passes a share of
the top flops and then one lane chain. Chain ``4i + k`` takes lane ``i``'s
chain ``k``. The top flops are cut into four slabs from west to east, one
for each lane column. The south half of a slab feeds the south lane's
chains and the north half the north lane's, and each half is cut again from
west to east into four shares of 36 or 37 flops. Within a share the
``clk_cfg`` flops come first and the ``clk_core`` flops after them, each
group taken nearest first.

A chain gets a lockup latch (``DLLx1_ASAP7_75t_L``, transparent while its
clock is low) wherever it passes from one clock tree to another. The latch
takes the clock of the flop in front of it, except in front of a lane. A
lane latch stands at the lane's scan input and is clocked from the lane's
trunk net, which ends beside it, through one buffer of its own at the
middle of that lane's latches (``clock_lockup_laneN``). It then opens half
a cycle after the lane's flops capture and closes as they capture the next
bit. Hung on the trunk net without that buffer, the farthest latch of a
lane had 62.3 ps of clock slew at the typical corner in the third pass,
over the 60 ps limit. Left on the
tree of the flop in front of it, the builder hung it on an upper branch
with a slow edge (97.7 ps at the typical corner in the second pass), and
placed beside that flop, its half-cycle path to the lane pin missed setup
by 180 ps. Every chain
has one in front of its lane, and the chains that start with ``clk_cfg`` flops have a second one
where they change to ``clk_core``. The latches are named
``scan_lockup_CHAIN_N`` and ``scan_lockup_CHAIN_lane``. The reset
synchronizers have no scan twin and stay off the chains, so no chain ends on
a synchronizer.

The scan pins stand together within 40 um of the middle of the south
edge, while each chain's flops lie over its own lane column, so a chain
head can stand up to 380 um from its pin. Repair used to buffer such a
net on its placement estimate, and in the release run of commit d30de88
the router took the last 330 um of the net from ``scan_in[12]`` on low
metal: 401 ps of slew at the slow corner against the scan input's limit
of 320 ps, which the timing ECO then mended with a buffer and a new
detailed route of the whole top. The scan stage therefore buffers each
scan input net by design, with a ``BUFx12f`` at the spine's south edge
above the pin and one every 120 um along the spine and on to the head
(``scan_port_buffer_CHAIN_N``). The port net, the buffers and the nets
between them are kept from later repair. The last net, into the head,
stays open to hold repair, because the scan inputs need up to 35 ps of
hold in shift mode. Steps of 50 um with ``BUFx4`` cells were tried first:
six stages took 375 ps at the slow corner, against the 400 ps budget that
``scan_in`` keeps in functional mode, and missed setup by 68 ps at global
route.

The scan stage writes ``build/vidalia_dpc/reports/scan_chains.txt`` with
each chain's length and polarity for the shift simulation. A lockup latch
does not invert, so a chain inverts once for each flop that it holds.

Clock tree
----------

Every data and control port meets a buffer at its pin before the tree is
built (``port_buffer_*``), where repair had left it on a logic cell.
``clk_core`` and ``clk_cfg`` go straight to their root muxes; ``clk_scan``,
which feeds both, gets an LVT buffer at its pin.

Each root mux stands at the top of the channel between lanes 1 and 2,
right under the clock pins, and is locked there with its select inverter.
The ``clk_core`` mux (an AO22) drives one LVT buffer beside it, the
driver, and every ``clk_core`` branch starts at the driver. The lanes, the
table memories and the three bank gates are taken off the tree before it
is built and are joined again on a trunk of LVT buffers of their own.
Every trunk buffer is locked on the free site nearest its planned point,
so the legalizer moves the placed logic round it and never moves it into
the logic.

#. Two chains run down the channel from the driver, one to a hub at the
   north lane row and one to a hub at the south lane row.
#. From each hub a chain runs along the spine to each lane pin of that
   row, with one buffer every 100 um and one beside the pin. A step
   point within 50 um of a chain's end is dropped, since the end gets a
   buffer of its own (two buffers a micron apart cost the south lanes
   30 ps in the second pass).
#. Each bank gate (``u_prefix_gate``, ``u_pointer_gate``,
   ``u_output_gate``) is moved to the middle of its own registers and fed
   by a chain that runs down the channel and then along the spine under
   the north lanes, because no horizontal layer is free over a lane.
#. Each memory clock branches off the lane driver across the spine from
   its own lane, since its clock pin is at that end of the memory. The
   branch ends at the memory's clock gate, which is locked beside the
   memory's clock pin and drives nothing else.

The tree builder builds the register trees below a root buffer beside
each mux and each gate. A bank's registers sit in two clusters, one at
each lane row, so each root whose registers lie on both sides of the
spine's centre line with at least eight on each is split into a north and
a south half buffer, placed at the middle of that half's registers, and
the builder starts from the halves. Clock nets route on M6 and M7, which
have about 40% less resistance than M5, and are estimated on M6.

The groups are then balanced at the slow corner by adding locked buffers
at their roots, since buffers can only add delay. A lane counts as its
clock pin plus the lane's own mean insertion, measured on the routed lane
with its hand-off parasitics behind the same port buffer as the trunk's
last stage (``make`` writes it to ``dpc_lane_slow.latency`` beside the
lane views). The midpoint of the shortest and longest clock path in the
timing view, used before, lay 50 ps under the flops' mean in flat timing.
The register trees of
``clk_core`` and ``clk_cfg``, the three banks and the eight lanes are
brought to the latest of them, and the memories to 100 ps before the
balanced latency of every ``clk_core`` flop, lanes included.

Repair margins
--------------

After the tree, repair works against the functional constraints with
``scan_en`` left free, so that shift paths into the scan inputs get hold
repair too, and after global routing a session of its own repairs hold in
shift mode with the shift constraints. These rules cover what the flow
does not see:

* Each stage reads the constraints once its parasitics exist. The port
  budgets follow the mean clock arrival at the port registers, measured
  when the constraints are read, so the clock stage reads them again on
  the built tree with its placement estimate, and the route stage after
  global routing. The route stage reads them once before routing with
  ideal budgets, as the clock stage does, because OpenSTA cannot replace a
  budget given against a reference pin. Read before any wire, as the route
  stage did up to commit d30de88, they took another reference register
  than sign-off: on the fourth pass's routed database the sample hold read
  +7.9 ps that way and -3.04 ps as sign-off read it. The route stage ends
  by timing the routed top one corner a session, as sign-off does
  (``flow/vidalia_dpc/port_report.tcl``), and writes hold from the sample
  inputs at the fast corner and setup at the DAC outputs at the slow
  corner to ``reports/5_route_ports.txt``.
* Shift-mode hold is repaired after global routing
  (``flow/vidalia_dpc/shift_hold.tcl``), on the global-route estimate at
  both corners. The kit's clock gate carries the condition ``(ENA) +
  (!ENA * SE)`` on its clock arc, and OpenSTA passes no edge through a
  gate whose ``SE`` is held at 1, so with the kit's files every register
  behind a gate would go untimed in shift mode. The session reads the
  sequential cells from a run-time copy without that condition, written to
  ``build/vidalia_dpc/lib``. A scan input or a lockup latch's data pin
  under 5 ps gets a ``BUFx2`` beside the pin, which costs no functional
  path, for up to three rounds. A register fed from a data port gets the
  sample registers' 15 ps margin and at most one buffer, where its
  functional setup slack, recorded at the end of the functional repair,
  is at least 20 ps. Every other endpoint under 5 ps is listed in
  ``reports/5_shift_hold.txt`` and left to the ECO. In functional mode
  ``smp_*`` and ``axi_*`` are timed against the mean arrival of
  ``clk_core`` or ``clk_cfg``, and in shift mode against that of
  ``clk_scan``, so the same sample register keeps less hold in shift mode.

* Slew and capacitance are repaired 30% and 20% inside Liberty's limits.
  Long nets between placement repair buffers came out of extraction up to
  50% slower than their estimate in the second pass.
* Every pin, lane pins included, has a slew limit of 200 ps in the flow
  only (inside the same 30% margin). The lane views give their input pins
  no limit, so repair left the long broadcast nets from the configuration
  bank to the lanes alone: in the third pass one reached its lane pin with
  917 ps of slew and 307 ps of wire delay at the slow corner. The lane
  view's setup table clamps such a slew, so the top passed that path by
  145 ps while flat timing failed it by 13.7 ps inside the lane.
* New cells join the fence they stand in before every legalization. The
  legalizer moves a cell of no group out of every fence, inclusive or not,
  so in the first three passes repair and hold buffers left the bank that
  they serve, by up to 110 um. Timed where repair put them and measured
  after legalization, the sample paths lost up to 97 ps of setup at the
  clock stage of the fourth pass; with the cells kept in their fences the
  clock stage ended with no setup miss.
* Hold from the sample inputs is repaired one register at a time.
  ``smp_valid`` fans out to all 129 sample registers, whose setup and
  hold windows are narrow, and the general hold repair put one buffer at
  the root of its tree for 2.5 ps on three registers, which cost every
  sample path 70 ps of setup at the slow corner. A sample register that
  misses hold gets a buffer beside its data pin, up to three in turn,
  where its setup slack at the slow corner is at least 20 ps, and the nets of the sample inputs'
  cone are kept out of the general hold repair. A register that fits
  neither way stays a flow miss. At routing the sample registers keep
  15 ps of hold: the fourth pass met 5 ps at global route and sign-off
  read -3.0 ps. The clock stage ends with one more setup
  repair on the legal placement, since legalizing the new buffers moved
  them off the places that repair had timed.
* The routed top goes through a timing ECO before fill (``make
  top-eco``, ``flow/vidalia_dpc/eco.tcl``), one mode and one corner a
  session, as sign-off judges them. It extracts the routed wires once, to
  a file, records each cell's setup slack at the slow corner, buffers any
  load pin whose routed slew is within 10% of its limit and routes again,
  trims each memory clock to its scheduled offset, and then mends hold.
  A cell on a path that misses hold at any corner, in either mode, by
  less than a 4 ps margin takes the next slower flavour of the same cell
  (SLVT to LVT, LVT to RVT) if its recorded setup slack keeps 10 ps after
  a charge of 10 ps a step; a last session undoes any swap on a path that
  then misses setup. The flavours share outline, pins and metal, so no
  cell moves and no wire changes. The slew step runs ahead of the clock
  trim and the hold sessions, so that both are chosen on the last wires;
  where it buffers a pin, the detailed router routes every net of the top
  again (26 minutes in the release run of commit d30de88), and the step
  extracts and records the budget again. The database written after
  extraction is never used, since extraction rewrites the encoding of the
  wires and sign-off then failed routing and drc on it (run record
  ``vidalia_dpc-fifth-pass``). Each session reads the constraints after
  the extracted parasitics and the sequential cells from the run-time
  copy, as the shift session at global route does. On the fourth pass's
  routed database the ECO read hold of -3.04 ps at
  ``u_prefix/sample[54]`` in functional mode at the fast corner, as
  sign-off did (-3.038 ps), and shift mode at the fast corner read
  -0.53 ps with the copy, as sign-off did (-0.5 ps), against +9.5 ps with
  the kit's condition (run record ``vidalia_dpc-eco-trial``, not signed
  off).
* The AXI and scan inputs carry a 35 ps minimum delay in the functional
  sessions of the flow. Sign-off also times them in shift mode, against
  the mean arrival of ``clk_scan`` over both trees, which lies up to 30 ps
  ahead of their registers' clock, and the clock stage loads the
  functional mode only, so hold repair leaves that margin there.
