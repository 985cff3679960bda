Vidalia-DPC interface
=====================

Vidalia-DPC sits between the interpolator and the serializer of one
segmented 16-bit transmit DAC. Every ``clk_core`` cycle it takes a vector
of eight consecutive samples and returns, for each of its eight lanes, 64
unary cell selects and a corrected 10-bit binary word. This document gives
everything that can be seen at the ports and in the registers. You can
verify the block from it alone.

Ports
-----

All ports are on ``clk_core`` unless the table says otherwise. Buses are
little-endian.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 
     - 1.125 GHz sample-vector clock, the DAC PLL divided by 8
   * - ``clk_cfg``
     - in
     - 
     - 562.5 MHz configuration clock from the same PLL. Every second
       ``clk_core`` rising edge is a ``clk_cfg`` rising edge.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration reset, active low
   * - ``smp_data[127:0]``
     - in
     - core
     - Sample vector. Sample *k* (0 to 7, oldest first) is in bits
       16k+15:16k, two's complement.
   * - ``smp_valid``
     - in
     - core
     - The vector is valid. A vector with ``smp_valid`` low is replaced by
       the mute vector.
   * - ``dac_sel[511:0]``
     - out
     - core
     - Unary cell selects. Lane *i* drives bits 64i+63:64i, and bit 64i+j
       switches physical cell *j* of that lane on.
   * - ``dac_bin[79:0]``
     - out
     - core
     - Corrected binary words. Lane *i* drives bits 10i+9:10i.
   * - ``axi_*``
     - 
     - cfg
     - AXI4-Lite slave, 16-bit address, 32-bit data (see below)
   * - ``clk_scan``
     - in
     - 
     - 250 MHz scan shift clock
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``clk_scan`` at the root of both clock trees
   * - ``scan_en``
     - in
     - scan
     - 1 shifts the scan chains
   * - ``scan_in[31:0]``
     - in
     - scan
     - Scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - scan
     - Scan chain outputs. Chains invert, see Scan.

The AXI ports are ``axi_awaddr[15:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[15:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
``axi_rvalid`` and ``axi_rready``. There is no ``AWPROT`` or ``ARPROT``.
Every AXI output is driven by a register. The ready outputs are then
gated by both resets as seen on ``clk_cfg``, so they fall as soon as
either reset pin falls. The valid, response and read data outputs are
gated by ``cfg_rst_n`` alone, so that the SLVERR of a write that a core
reset ends still reaches the master. No input reaches an output in the
same cycle.

Timing at the ports
^^^^^^^^^^^^^^^^^^^

Port budgets are counted from the mean arrival of the capturing or
launching clock at the block's port registers, not from the clock pins.
The interpolator's and the serializer's clocks must therefore reach their
own registers with the same latency as Vidalia-DPC's clock tree reaches its
port registers. The integration notes give the figure of each release.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``smp_*``
     - ``clk_core``
     - input delay at most 400 ps, hold from 0 ps
   * - ``dac_*``
     - ``clk_core``
     - output delay at most 490 ps, hold from 0 ps
   * - ``axi_*``
     - ``clk_cfg``
     - 710 ps input and output delay
   * - ``scan_in*``, ``scan_out*``
     - ``clk_scan``
     - 1000 ps
   * - ``scan_in*`` in functional mode
     - ``clk_core``
     - input delay at most 400 ps, hold from 0 ps
   * - ``scan_out*`` in functional mode
     - ``clk_core``
     - output delay at most 200 ps, hold from 0 ps (not sampled in this mode)

Sample coding
-------------

A sample *s* becomes offset binary *u* = *s* XOR 0x8000. Its segment code
*c* = *u*\[15:10\] (0 to 63) is the number of unary cells that are on, its
LSB word is *u*\[9:0\], and its table row is *u*\[15:8\]. Sample *k* of a
vector belongs to lane *k*.

The block keeps a 6-bit pointer *P*, the first cell of lane 0. Lane *i*
starts at *p*\ :sub:`i` = *P* + *c*\ :sub:`0` + ... + *c*\ :sub:`i-1`
(mod 64) and switches on cells *p*\ :sub:`i` to *p*\ :sub:`i` + *c*\
:sub:`i` - 1 (mod 64). This is its ``on`` mask. After each vector *P*
advances by the sum of all eight codes (mod 64).

The previous sample of lane *i* is lane *i*-1's sample of the same vector.
For lane 0 it is lane 7's sample of the previous vector, whether that
vector was valid or not. Its cells end at *p*\ :sub:`i`, so they are
*p*\ :sub:`i` - *c*\ :sub:`prev` to *p*\ :sub:`i` - 1. This is the
``prev`` mask. The masks that select terms are ``rise`` = ``on`` AND NOT
``prev`` and ``fall`` = ``prev`` AND NOT ``on``.

Correction
----------

The correction of a lane is the signed sum of

* for every cell that rises, its rise term, and for every cell that falls,
  its fall term (a cell never does both),
* with ``TERMS`` = 3, for every cell that is on, its static term,
* for each group *g* of four cells (cells 4g to 4g+3), the table entry
  ``T[row][g]`` times the number of cells of the group that are on.

With ``TERMS`` = 1 a cell has one switching term, which is added when the
cell rises and subtracted when it falls. Terms are 10-bit two's-complement
numbers, and table entries 8-bit two's-complement numbers. The sum is
exact. The binary output is *u*\[9:0\] plus the correction, saturated to 0
and 1023.

Pipeline and latency
--------------------

The block takes one vector per ``clk_core`` cycle and never stalls. A
vector on ``smp_data`` at rising edge *k* of ``clk_core`` appears on
``dac_sel`` and ``dac_bin`` just after edge *k* + 7, so the serializer
captures it at edge *k* + 8. The latency is eight cycles in every case,
muted or not, after a reset or not.

Mute
----

While ``CTRL.MUTE`` is 1 the block replaces every incoming vector by the
mute vector: eight samples of value 0 (code 32, LSB word 0, row 0x80). It
does the same for a vector whose ``smp_valid`` is low. Such a vector is
called tagged. A tagged vector does not move *P*, and its lane pointers are
all *P*.

For a tagged vector every lane shows the mute word: cells *P*-32 to *P*-1
(mod 64) on and ``dac_bin`` = 0. The table and the terms play no part.
While the block stays muted the outputs therefore hold one constant word.

The mute takes effect at a fixed time. Let edge *E* be the ``clk_cfg``
rising edge that completes the write to ``CTRL`` (``axi_awvalid``,
``axi_awready``, ``axi_wvalid`` and ``axi_wready`` all high). ``CTRL.MUTE``
takes its new value at *E*. Count ``clk_core`` edges from *E*, so that
*E* + 1 is the ``clk_core`` edge half a ``clk_cfg`` cycle later. When
``CTRL.MUTE`` goes to 1, the vector at edge *E* + 2 and every later one is
tagged. When it goes to 0, the port vector at edge *E* + 2 is the first one
taken. It leaves at the fixed latency, and
lane 0 sees code 32 ending at *P* as its previous sample, so it rises and
falls against the mute word.

Eight cycles after the first tagged vector of a mute, every stage holds
tagged vectors. The block then stops the clocks of its datapath and of its
lanes, and disables the tables' memories and stops their clocks. The
last clocked edge is *E* + 9, and ``STATUS.MUTED`` reads 1 for a read
accepted at *E* + 10 or later.
Only the clock trunk up to the root gates, the configuration side and
leakage still draw power. Term and table writes
are carried out only in this state.

Registers
---------

The AXI4-Lite slave decodes ``axi_awaddr[15:0]`` and ``axi_araddr[15:0]``.
Bits 1:0 are ignored, so every access is a whole 32-bit word. Reserved
bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 14 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``MUTE``
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0000_0001
     - bit 0 ``MUTED`` (drained and stopped), bit 1 ``BUSY`` (a term or
       table write is waiting or in progress: 1 for a read accepted after
       the edge that accepts the write, up to and including the edge that
       raises its ``axi_bvalid``)
   * - 0x08
     - ``INFO``
     - RO
     - 0x4450_00\ *tt*
     - bits 31:16 0x4450, bits 1:0 ``TERMS``
   * - 0x0C
     - ``ERROR``
     - RW1C
     - 0x0000_0000
     - Sticky causes of SLVERR (see Error register). In release 1.0
       this offset is not in the table.
   * - 0x10
     - ``TERM``
     - RW
     - 0x0000_0000
     - bits 9:0 ``VALUE``, 15:10 ``CELL``, 17:16 ``INDEX``, 20:18
       ``LANE``, 24 ``ALL``. A write sets term ``INDEX`` of cell ``CELL``
       in lane ``LANE``, or in every lane if ``ALL`` is 1.
   * - 0x14
     - ``TABLE``
     - RW
     - 0x0000_0000
     - bits 7:0 ``ROW``, 10:8 ``LANE``, 16 ``ALL``. A write copies
       ``STAGE0`` to ``STAGE3`` into row ``ROW`` of lane ``LANE``'s table,
       or of every lane's if ``ALL`` is 1.
   * - 0x20
     - ``STAGE0``
     - RW
     - 0x0000_0000
     - table row bits 31:0 (groups 3 to 0)
   * - 0x24
     - ``STAGE1``
     - RW
     - 0x0000_0000
     - table row bits 63:32 (groups 7 to 4)
   * - 0x28
     - ``STAGE2``
     - RW
     - 0x0000_0000
     - table row bits 95:64 (groups 11 to 8)
   * - 0x2C
     - ``STAGE3``
     - RW
     - 0x0000_0000
     - table row bits 127:96 (groups 15 to 12)

Group *g* of a table row is in bits 8g+7:8g. Term ``INDEX`` 0 is the rise
term (the switching term with ``TERMS`` = 1), 1 the fall term and 2 the
static term. Reading ``TERM`` or ``TABLE`` returns the fields of the last
write to it that was not refused, including one that a core reset ended.

Terms and table rows cannot be read back. You check them through the
outputs.

Transfers
^^^^^^^^^

The slave takes one write and one read at a time. It accepts a write when
``axi_awvalid`` and ``axi_wvalid`` are both high, and raises
``axi_awready`` and ``axi_wready`` together for that one cycle. It accepts
no further write until ``axi_bvalid`` has been taken by ``axi_bready``.
Reads are accepted one at a time in the same way, and the data come with
``axi_rvalid`` in a later cycle. Reads and writes do not wait for each
other.

``axi_awready`` and ``axi_wready`` rise one cycle after both valids are
seen high, and ``axi_arready`` one cycle after ``axi_arvalid``. Each ready
is high for one cycle, so a new transfer is accepted at the earliest two
cycles after the previous response was taken.

``axi_bvalid`` rises only once the write has taken effect. For ``CTRL``,
the ``STAGE`` registers, ``ERROR`` and every refusal, ``axi_bvalid`` rises
at the accepting edge. A ``TERM`` or ``TABLE`` write first waits for
``STATUS.MUTED`` and is answered once the term flops or the table row hold
the new value: ``axi_bvalid`` rises at the second ``clk_cfg`` edge after
the later of the accepting edge and the first edge at which
``STATUS.MUTED`` reads 1 (*E* + 10 of a mute). A following write, to
``CTRL`` for example, therefore cannot overtake it. ``axi_rvalid`` rises in the cycle after acceptance,
with the data sampled at the accepting edge.

Responses and collisions
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Case
     - Response
     - Effect
   * - Write to ``CTRL`` or ``STAGE``\ *n*
     - OKAY
     - Each byte lane whose ``axi_wstrb`` bit is 1 is written, the others
       keep their value.
   * - Write to ``TERM`` or ``TABLE`` while ``CTRL.MUTE`` is 1, with all
       four strobes and, for ``TERM``, ``INDEX`` below ``TERMS``
     - OKAY
     - The register takes the fields, and the term or row is written once
       the block is drained.
   * - Write to ``TERM`` or ``TABLE`` while ``CTRL.MUTE`` is 0
     - SLVERR
     - Nothing changes.
   * - Write to ``TERM`` or ``TABLE`` with any ``axi_wstrb`` bit 0
     - SLVERR
     - Nothing changes.
   * - Write to ``TERM`` with ``INDEX`` equal to or above ``TERMS``
     - SLVERR
     - Nothing changes.
   * - Write to ``STATUS`` or ``INFO``
     - SLVERR
     - Nothing changes.
   * - Read or write of an offset not in the table
     - SLVERR
     - Nothing changes. A read returns 0.
   * - Write to ``ERROR``
     - OKAY
     - If ``axi_wstrb[0]`` is 1, each bit of ``ERROR`` whose
       ``axi_wdata`` bit is 1 is cleared and each bit whose ``axi_wdata``
       bit is 0 keeps its value. ``axi_wstrb[3:1]`` and ``axi_wdata[31:6]``
       have no effect. With ``axi_wstrb[0]`` at 0 nothing changes.
   * - Read of any register in the table
     - OKAY
     - The current value
   * - A read and a write of one register accepted at the same edge
     - 
     - The read returns the value from before the write.
   * - A write is accepted, and the core domain enters reset before the
       write has taken effect
     - SLVERR
     - The term or table row that it targets is unspecified. Write it
       again.
   * - ``cfg_rst_n`` asserts while a write or read is outstanding
     - none
     - The transfer is dropped with no response. A term or table row that
       it targets is unspecified. No ``ERROR`` bit is set, and
       ``ERROR`` reads 0 after the reset.

Every SLVERR also sets the ``ERROR`` bits of its causes, as the Error
register section gives. In release 1.0, which has no ``ERROR``, every row
above stands as written apart from the offset 0x0C, whose read or write
is answered SLVERR.

Error register
^^^^^^^^^^^^^^

``ERROR`` keeps one sticky bit for each cause of SLVERR in the responses
table. A response that has several causes (a ``TERM`` write with
``CTRL.MUTE`` at 0 and a strobe at 0, say) sets the bit of each one. Bits
31:6 are reserved.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Set by the SLVERR of
   * - 0
     - ``UNMUTED``
     - a ``TERM`` or ``TABLE`` write while ``CTRL.MUTE`` is 0
   * - 1
     - ``STROBE``
     - a ``TERM`` or ``TABLE`` write with any ``axi_wstrb`` bit at 0
   * - 2
     - ``INDEX``
     - a ``TERM`` write with ``INDEX`` equal to or above ``TERMS``, judged
       on ``axi_wdata[17:16]`` whatever the strobes
   * - 3
     - ``WADDR``
     - a write to ``STATUS``, ``INFO`` or an offset not in the table
   * - 4
     - ``RADDR``
     - a read of an offset not in the table
   * - 5
     - ``CORE``
     - a write that a core-domain reset ends before it has taken effect

From release 1.2 ``ERROR`` is a register of the design's own RTL, built
with the rest of the top. Release 1.1 added it to the routed 1.0 layout
as an ECO, and both releases behave as this section describes. Release
1.0 does not have it.

A bit is set at the ``clk_cfg`` edge that raises the response it records
(``axi_bvalid`` or ``axi_rvalid``), so the bit and the response rise
together, and a read accepted at the next edge or later returns the bit
set. For the first five causes that edge is the edge that accepts the
transfer. For ``CORE`` it is the first ``clk_cfg`` edge at which the
core-domain reset, through its synchronizer, is seen asserted while the
write waits. If that is the edge at which the write would have been
answered OKAY, it is answered SLVERR and ``CORE`` is set.

A bit is cleared by a write of 1 to it, as the responses table gives.
Reads of ``ERROR`` answer OKAY and never change it. The collisions:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At one ``clk_cfg`` edge
     - Outcome
   * - a refusal sets a bit and a write to ``ERROR`` clears the same bit
       (a read of an offset not in the table beside a write of 1 to
       ``RADDR``, for example)
     - The bit is set: setting wins over clearing. Other bits that the
       write clears are cleared.
   * - a read of ``ERROR`` is accepted and a write that clears bits of it
       takes effect
     - The read returns the value from before the clear.
   * - a read of ``ERROR`` is accepted and a refusal sets a bit
     - The read returns the value from before the bit is set. A read
       accepted at the next edge returns the bit set.
   * - a write to ``ERROR`` with ``axi_wstrb[0]`` at 0
     - OKAY, and nothing is cleared, whatever ``axi_wdata`` holds.

The slave takes one write at a time, so two writes never meet on
``ERROR``; a refusal of a read and a write of ``ERROR`` are the one pair
of requests that can set and clear one bit at the same edge.

Resets, each alone or both together:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - ``ERROR``
   * - ``cfg_rst_n``
     - goes to 0 at the first ``clk_cfg`` edge of the reset, as seen
       through its synchronizer, and stays 0 while the reset lasts. A
       write that the reset drops sets no bit.
   * - ``core_rst_n`` alone
     - keeps its value. If a ``TERM`` or ``TABLE`` write is waiting when
       the reset is seen on ``clk_cfg``, that write is answered SLVERR
       and ``CORE`` is set at the same edge. Otherwise no bit changes.
   * - both
     - goes to 0, as for ``cfg_rst_n``. ``CORE`` is not set, since the
       configuration reset drops the write with no response.

A read of ``ERROR`` may be offered in the first ``clk_cfg`` cycle in which
an access is allowed after either reset (see Clocks and resets); it then
returns 0 after ``cfg_rst_n``, and the value kept, with ``CORE`` set if a
write was ended, after ``core_rst_n`` alone.

Clocks and resets
-----------------

``clk_core`` and ``clk_cfg`` come from one PLL, with rising edges aligned,
and are timed as one synchronous system. No crossing between them needs a
synchronizer. Both must run whenever either reset is asserted or released.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. The logic behind it is then reset
synchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 8 ``clk_core`` cycles
     - *P* goes to 0, every pipeline stage holds a tagged vector, every
       term goes to 0, and the outputs show the mute word for *P* = 0
       (``dac_sel`` = 0xFFFFFFFF_00000000 in every lane, ``dac_bin`` = 0)
       from the first ``clk_core`` edge of the reset on. The configuration
       side sets ``CTRL.MUTE`` to 1, ends an outstanding write with
       SLVERR, and accepts no AXI transfer until the core domain is out of
       reset. Table contents are kept, apart from the row of a write that
       the reset ends. ``ERROR`` keeps its value, and ``ERROR.CORE`` is set
       if a write was ended. ``STATUS.MUTED`` reads 1 from the first access
       after the reset until ``CTRL.MUTE`` is cleared.
   * - ``cfg_rst_n``
     - 4 ``clk_cfg`` cycles
     - Every AXI ready and valid output falls at once. The registers take
       their reset values, so ``CTRL.MUTE`` goes to 1 and the core drains
       and stops as for any mute, and ``ERROR`` goes to 0. Terms and
       table contents are kept, apart from the target of a write that the
       reset drops. No transfer is accepted while the reset
       is asserted. The synchronizer releases at the second ``clk_cfg`` edge after the pin
       rises at the earliest, and the readies are registered, so no
       transfer is accepted before the fourth ``clk_cfg`` edge after the
       pin rises.

Table memories have no reset. After power-up you must write every row
that the samples can address, and every term that you do not want at 0,
before you clear ``CTRL.MUTE``.

The first AXI access may be offered in the first ``clk_cfg`` cycle after
both synchronizers have released, which is at most three ``clk_cfg``
cycles after the later reset pin rises. An earlier one waits.

Scan
----

In scan shift mode ``scan_mode`` is 1, which makes ``clk_scan`` the clock
of both trees, and ``scan_en`` is 1. Every flip-flop except the reset
synchronizers is on one of 32 chains from ``scan_in[n]`` to
``scan_out[n]``. The scan flops have only an inverting output, so a bit
shifted in appears at ``scan_out`` inverted if it passed an odd number of
flops. The integration notes list each chain's length and polarity.
