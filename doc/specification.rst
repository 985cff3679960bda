Vidalia-DPC specification
=========================

Vidalia-DPC corrects the switching sequence of a segmented 16-bit, 9 GS/s
DAC. Every ``clk_core`` cycle (1.125 GHz) it takes eight consecutive
samples and gives, for each of eight lanes, 64 unary cell selects and a
corrected 10-bit binary word. The unary cells are used in rotation
(data-weighted averaging). The binary word carries a correction for the
mismatch of the cells that switch and of the level that is held. The block
is implemented in ASAP7 as one lane partition, ``dpc_lane``, hardened once
and placed eight times under the top, ``vidalia_dpc``, which holds the
eight table memories and the shared logic.

What the ports and registers do is given in the interface specification.
This document gives the implementation: names, pipeline, units, clocks,
floorplan and the budgets behind them.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``vidalia_dpc``, sign-off configuration ``signoff/vidalia_dpc.toml``
   * - Lane partition
     - ``dpc_lane``, configuration ``signoff/dpc_lane.toml``, instances
       ``u_lane0`` to ``u_lane7``
   * - Table memory
     - ``dpc_sram`` around ``fakeram_256x128``, instances ``u_sram0`` to
       ``u_sram7``
   * - Clocks
     - ``clk_core`` 888.889 ps, ``clk_cfg`` 1777.778 ps (rising edges
       aligned), ``clk_scan`` 4000 ps
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``TERMS``, terms per cell, 1 to 3, set in ``rtl/dpc_params.vh``

The sign-off limits are kept in ``signoff/vidalia_dpc.limits.toml`` and
``signoff/dpc_lane.limits.toml``. They match clocks, modes and ports by the
names above.

Pipeline
--------

A vector passes eight register stages, so the latency is eight
``clk_core`` cycles in every mode of operation. The requirement allows ten,
which leaves two stages in reserve.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Where
     - Registers
   * - T1
     - top, west
     - the port vector, or the mute vector, and its tag
   * - T2
     - top, west
     - the eight offset-binary sample words, codes, prefix offsets, the
       vector sum, lane 7's code of the previous vector, tag
   * - L1
     - lane, pin edge
     - sample word, previous code, lane pointer, tag. The table row byte
       has its own clock gate and a mux in front of it.
   * - L2
     - lane
     - ``on``, ``rise`` and ``fall`` masks, group counts, LSB word, tag
   * - L3
     - lane
     - table entries times group counts with one 3:2 level, term rows
       with the first carry-save levels
   * - L4
     - lane
     - carry-save levels down to four rows
   * - L5
     - lane
     - two 3:2 levels, carry-propagate add, saturation, the mute word of a
       tagged vector, delayed ``on`` mask
   * - T3
     - top, east
     - ``dac_sel``, ``dac_bin``

The pointer *P* sits in ``dpc_pointer`` in the middle of the spine. Its
6-bit add closes in one cycle. In the same cycle *P* plus each lane's
prefix offset is captured by that lane's L1 register. For a tagged vector
``dpc_prefix`` zeroes the codes ahead of the prefix adders, so the offsets
and the vector sum are 0, *P* holds without a select, and every lane
pointer equals *P*. T1 and T2 have no reset of their own: during a core
reset the mute copy is 1 and the prefix bank's gate is held open, so both
banks fill with tagged vectors within three edges.

The lane's L1 row register addresses its table memory directly. The
memory captures the row at the L2 edge, and the lane captures the read data
at L3 after the group-count select and one compressor level. Both of these
paths are fixed at one cycle by the architecture, so no stage may be added
inside them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Unit
     - Level
     - Function
   * - ``dpc_lane_input``
     - lane
     - L1 registers, table row register and its mux
   * - ``dpc_therm_rotate``
     - lane
     - thermometer decode and rotation of the current and previous codes,
       masks, group counts
   * - ``dpc_term_bank``
     - lane
     - 64 x ``TERMS`` x 10 term flops, written through clock gates
   * - ``dpc_group_select``
     - lane
     - table entry times group count, one 3:2 level
   * - ``dpc_csa_tree``
     - lane
     - carry-save tree of the term rows and table partial sums
   * - ``dpc_lane_output``
     - lane
     - final add, saturation, mute word, output registers
   * - ``dpc_prefix``
     - top
     - T1 and T2 banks, prefix sums and vector sum
   * - ``dpc_pointer``
     - top
     - pointer *P*, mute select, the eight lane pointers
   * - ``dpc_axi_slave``
     - top
     - AXI4-Lite slave and registers on ``clk_cfg``
   * - ``dpc_config``
     - top
     - command transfer from ``clk_cfg`` to ``clk_core``, term write bus,
       table row load and write, mute, drain and run control
   * - ``dpc_output_bank``
     - top
     - T3 output registers
   * - ``dpc_sram``
     - top
     - wrapper of ``fakeram_256x128``
   * - ``dpc_clock_gate``
     - both
     - wrapper of the integrated clock gate cell
   * - ``dpc_clock_mux``
     - top
     - wrapper of the scan clock select at each tree root
   * - ``dpc_reset_sync``
     - top
     - wrapper of the two-stage reset synchronizer

The simulation model of ``fakeram_256x128`` is the project's own
(``tb/models/fakeram_256x128.v``), because the kit's model ORs each write
into the row. A read or write while ``ce_in`` is low gives unknown read
data, as in the kit's model.

Lane ports
----------

All lane ports are on its ``clk`` and are driven by, or captured in,
registers of the top or of the lane, so the lane's budgets are plain
register-to-register paths across its edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - ``clk_core`` trunk, ungated
   * - ``rst_n``
     - in
     - synchronous core reset from the top's synchronizer, active low
   * - ``run``
     - in
     - enables the lane's datapath clock gate
   * - ``smp_word[15:0]``
     - in
     - offset-binary sample *u* from T2
   * - ``smp_prev[5:0]``
     - in
     - previous code of this lane from T2
   * - ``smp_ptr[5:0]``
     - in
     - lane pointer *p*\ :sub:`i` from ``dpc_pointer``
   * - ``smp_valid``
     - in
     - 0 for a tagged vector
   * - ``ram_addr[7:0]``
     - out
     - table row, from the L1 row register, to the memory's ``addr_in``
   * - ``ram_rdata[127:0]``
     - in
     - table read data from the memory's ``rd_out``
   * - ``ram_row[7:0]``, ``ram_load``
     - in
     - row to load into the row register for a table write
   * - ``cfg_we``
     - in
     - one-cycle term write strobe
   * - ``cfg_cell[5:0]``, ``cfg_term[1:0]``, ``cfg_wdata[9:0]``
     - in
     - cell, term index and value of a term write
   * - ``dac_sel[63:0]``, ``dac_bin[9:0]``
     - out
     - L5 outputs to the top's T3 bank
   * - ``scan_en``
     - in
     - scan enable, also the test input of every lane clock gate
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - the lane's four scan chains

The lane's L1 row register is clocked by its own gate, enabled by ``run``,
``ram_load`` or reset. It takes ``ram_row`` when ``ram_load`` is 1 and
``smp_word[15:8]`` otherwise. The memory's address pins therefore have no
mux in front of them. For a table write the top raises ``ram_load`` for one
cycle and drives ``we_in``, ``ce_in`` and ``wd_in`` of the memory in the
next cycle, so the row is written at the edge after the row load.

For a term write the top raises ``cfg_we`` at edge *s* for one cycle,
with the cell, index and value registered at the same edge. The lane
registers the write bus at *s* + 1 and opens the clock gate of the one
addressed term, which takes its value at *s* + 2. The top acknowledges at
*s* + 2 and answers the write at the next ``clk_cfg`` edge. A table write
raises ``ram_load`` at *s*, drives ``we_in`` and ``ce_in`` from *s* + 1,
and the memory writes at *s* + 2. The memory's ``ce_in`` is ``run`` or
its write enable. A read of the row being written returns the old data.
The same signal enables the memory's own clock gate
(``u_sramN/u_clock_gate``), so the memory's clock pin sees no edge in a
cycle with ``ce_in`` at 0, and its read data then hold the last row read.

A tagged vector must carry code 32 (``smp_word`` = 0x8000). The lane
forms the mute word by inverting its ``on`` mask, which is cells
``smp_ptr`` - 32 to ``smp_ptr`` - 1 only for that code. The lane has no
``scan_mode`` input, because its clock gates open on ``scan_en`` alone.

Reset of the lane opens every clock gate of the lane, the term branch gate
and the write-register gate included, and clears every term flop. L1 takes code 32, pointer 0 and the tag, and L5 takes the mute word
for pointer 0, so ``dac_sel`` shows cells 32 to 63 and ``dac_bin`` is 0
from the first reset edge. L2 to L4 are not reset and fill from L1 within
four edges, well inside the minimum reset length.

Every term row and table product is kept in offset form, with its sign bit
inverted, so no row needs sign extension. One constant removes the offsets
again. Its low ten bits are zero, so it shares a row with the LSB word.
The sum is 17 bits wide for ``TERMS`` 1 and 2 and 18 bits for ``TERMS`` =
3, which is exact for every input. With ``TERMS`` = 1 a falling cell
contributes its inverted term, and L2 adds the missing ones, the number of
falling cells, to the LSB word.

Mute, drain and run
-------------------

``dpc_config`` copies ``CTRL.MUTE`` into the core domain at every
``clk_core`` edge, so the copy changes at *E* + 1. While the copy is 1, T1
takes the mute vector and tags it. A drain counter counts the tagged
vectors, and with the eighth, taken at *E* + 9, every stage holds tagged
vectors. ``run`` falls at that edge, which closes the root gates of the
top's datapath banks and of every lane, and the memories' ``ce_in`` falls
with it, which closes their clock gates. ``STATUS.MUTED`` is ``run``
inverted, and only while it is 1 are term and table writes carried out. ``run`` is taken from ``CTRL.MUTE``
itself, so when the bit is cleared ``run`` rises at *E* + 1 together with
the copy, and T1 takes the port at *E* + 2 with its clock running. A vector
with ``smp_valid`` low is tagged in the same way but does not stop the
clocks.

Clocks, resets and modes
------------------------

``clk_core`` and ``clk_cfg`` come from the same PLL and are timed together,
so every path between them has one ``clk_core`` period. In ``shift`` mode
``scan_mode`` selects ``clk_scan`` at the root of each tree through
``dpc_clock_mux``, and ``scan_en`` selects the scan path and opens every
clock gate through its test input.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. All other logic is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Every clock gate is held open while its domain's synchronized reset is
asserted, so the reset reaches the flops behind gates that ``run`` or a
term write would close.

``core_rst_n`` is also released through a synchronizer on ``clk_cfg``.
Its output blocks the AXI slave, forces ``CTRL.MUTE`` to 1 and ends an
outstanding write with SLVERR. The AXI slave's ready and valid outputs are
gated by the synchronized ``cfg_rst_n``, whose assertion is asynchronous,
so they fall as soon as the pin falls.

Every tree is gated at its root. Each lane gates its datapath with one
clock gate enabled by ``run`` from the top, and its term flops with
write-enable gates, so terms can be written while muted. The write-enable
gates hang off a branch gate (``u_term_bank/u_branch_gate``) on the
ungated lane clock, which opens for a registered write (``cfg_we`` one
edge earlier) or during reset. The plan hung them off the ungated clock
directly, which kept the branch's 192 gates and the tree buffers that feed
them switching at full rate while muted: about 40% of the muted power on
the second-pass netlists (Muted power: where it goes), against the
requirement that muted power be no more than 15% of full load.

Each table memory is clocked through a clock gate of its own
(``u_sramN/u_clock_gate``), enabled by the memory's ``ce_in``. The
memory's clock pin draws its charge on every edge, enabled or not (1.345
pJ an edge in its Liberty view, 3.03 mW at 1.125 GHz), so an ungated
memory clock would draw that while the memory is idle: while muted, and
in every cycle of configuration in which the memory takes no row.

The registers of the write bus (``write_enable``, the cell, index and
value, 19 flops) sit behind their own gate
(``u_term_bank/u_write_reg_gate``) on the ungated lane clock, which opens
while ``cfg_we`` is 1, for the cycle after it that clears the registered
write, and during reset. From release 1.0 to 1.1 they were clocked at full
rate while muted, behind a balancing chain of 11 buffers that also set the
worst insertion delay of the flat design (Muted power: where it goes).

The top gates its banks in the same way, with one gate for each bank
(``u_prefix_gate`` for T1 and T2, ``u_pointer_gate`` for the pointer and
``u_output_gate`` for T3), all enabled by ``run`` or the core reset. A
gate for each bank keeps each bank's tree inside its own fence. With one
gate for all three, the tree spanned the spine and took about 330 ps below
the gate, which put every flop past the 600 ps cap.

Scan
----

Full scan uses ``SDFHx*`` flops, which have only an inverting output, so
chains invert. Each lane has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top joins each lane chain with a share of its own
flops into 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. Lane
*i* takes chains 4i to 4i+3. Chains
that cross between trees get a lockup latch, and no chain ends on a
synchronizer's first stage. The RTL declares the scan ports and drives
``scan_out`` low. The chains are stitched after placement.

Size
----

The first full synthesis with ``TERMS`` = 3 gives 12,410 cells for a lane
and 5,101 for the top's own logic (5,119 once each datapath bank has its
own clock gate), so eight lanes and the top come to
about 104,000 cells before placement, against the 178,000 of the
requirements (21,000 a lane, 10,000 for the top). ``TERMS`` is the only
size setting the requirements accept, and 3 is the largest, so it is
used. At ``TERMS`` = 2 a lane has 8,203 cells in a plain Yosys run and at
1 it has 8,559, because the switching term then needs an inverted select
and an extra adder. The estimate assumed a larger term bank and tree than
the carry-save form needs. Throughput and latency are the same at every
setting. The block is built at the size that its function takes, without
added logic.

Floorplan
---------

The top is a landscape die of 1.6:1 with a spine of memories and shared
logic from west to east. Samples enter on the west edge and the DAC words
leave on the east edge, so each vector crosses the die once. Lanes 0 to 3
stand in the north row and lanes 4 to 7 in the south row, west to east.
North lanes are placed R0 and south lanes MX, so the pin edge of every
lane faces the spine and the pin order reads the same in both rows.

Two memories stand back to back under each lane column on the spine's
centre line. The north lane's memory is placed MX and the south lane's
MY, so each has its pin edge facing the logic of its own half-column and
its read data at the end nearer its lane. T1, ``dpc_prefix`` and T2 stay
at the west end, because the prefix sum and 200 um of wire do not fit in
one cycle together. ``dpc_pointer``, ``dpc_config``, the AXI slave and
the reset synchronizers sit in the middle, and T3 at the east end.

The lane is 2:1 with all pins on its long south edge: inputs and
configuration to the west, the memory's pins in the middle around the
clock pin, and outputs to the east. It routes on M1 to M6, and its supply
pins are its M6 straps. The top routes on M1 to M7, and M8 and M9 carry
the power mesh, fed at the bump positions.

The derivations are in two documents: Lane outline and port budgets
(outline, pin plan, the split of every lane port path between the two
levels) and Top floorplan (die, spine, channels, memories, fences, pins,
power mesh and bumps).

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Lane outline
     - 95.472 x 48.870 um, 52% starting utilization
   * - Top die
     - 417.744 x 261.360 um (1.598:1)
   * - Channel between lanes
     - 10.512 um (at most 12 um)
   * - Spine height
     - 159.3 um, memories 84 um tall on its centre line

Clocking
--------

Every tree is gated at its root, and the trunk up to the gates is LVT.
The insertion delay from the ``clk_core`` port is split between the
levels so that no flop or memory clock pin is later than the 600 ps cap.

.. list-table::
   :header-rows: 1

   * - Clock budget at the slow corner
     - Target
   * - ``clk_core`` port to a lane clock pin: scan mux and trunk, on M7
     - at most 300 ps
   * - Lane clock pin to a lane flop, clock gate included
     - at most 270 ps
   * - Any flop or memory clock pin
     - at most 600 ps
   * - Skew over all ``clk_core`` flops, flat
     - at most 100 ps
   * - Memory clock pins
     - scheduled 100 ps before balanced latency, within 20 ps

The trunk reaches the farthest lane pin over about 390 um from the north
edge, so it takes the larger share. The memory offset serves both sides of
the memory. Its hold requirement is 50 ps, and an L1 flop's fast
clock-to-output is 30 to 44 ps, so a balanced clock would need hold buffers
on every address and control pin. Clocked 100 ps early, the memory meets
hold without them and gives its read data 100 ps more, while the address
path keeps ample slack. Offsets are limited to 150 ps.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - ``smp_*`` to T1
     - 400 ps input delay
   * - T3 to ``dac_*``
     - 490 ps output delay
   * - ``axi_*``
     - 710 ps each way on ``clk_cfg``
   * - T1 to T2
     - prefix sum of eight 6-bit codes, short wire
   * - *P* to *P*, and *P* plus offset to the eight L1 registers
     - one cycle, a 6-bit add and up to about 450 um of wire
   * - L1 to the memory address (setup 50 ps)
     - one cycle less the memory offset
   * - Memory read (218 ps, 10% derate for its typical-only view) to L3
     - one cycle plus the memory offset
   * - L5 to T3 across the spine, up to about 430 um
     - one cycle

Uncertainty is 27 ps for setup on ``clk_core``, 50 ps on ``clk_cfg`` and
``clk_scan``, and 8 ps for hold, with 5% on-chip variation. Hold is also
signed off at the fast corner. Hold buffers stay under 10% of cell area,
and SLVT cells under 28% of all cells.

Static IR drop
--------------

The 3% limit on static drop is shared between the levels, because their
drops add: 1% inside the lane and 2% at the top, with 3.5 mW counted for
each memory.
