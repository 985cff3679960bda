Lane outline and port budgets
=============================

The lane partition ``dpc_lane`` is hardened once and placed eight times, in
two rows beside the spine. Every lane port is a register-to-register path
with the top, so each path is split between the two levels. The lane's
constraints give the top's share as an input or output delay, counted from
the mean clock arrival at the lane's registers, and the lane keeps the rest
of the 888.9 ps cycle less the 27 ps setup uncertainty. This page sizes the
outline from the first full synthesis and derives each share.

Outline
-------

In the release 1.0 run, synthesis (``TERMS`` = 3) gives 12,338 cells and
2,053 um2. Replacing the 2,917 flops with SDFH scan flops raises the area
to 2,266 um2. At the starting utilization of 52% the core needs 4,358 um2,
which at 2:1 on the row and site grid is 93.312 x 46.710 um. A margin of
1.08 um on every side keeps cells clear of the pins and gives an outline
of 95.472 x 48.870 um (4,665.7 um2, within the 4,700 um2 goal).
The estimate in the plan (2,600 um2, 100 x 50 um) was larger, so the top
shrinks with it: four lanes and three 12 um channels make a row about
418 um long, and with two 84 um memories back to back in the spine the top
is about 440 x 290 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells and area
     - 12,338 cells, 2,053 um2
   * - Area after scan replacement
     - 2,266 um2 (2,917 scan flops, 195 clock gates)
   * - Core
     - 93.312 x 46.710 um, 51.99% at the start
   * - Outline
     - 95.472 x 48.870 um
   * - Placed
     - 12,495 cells and 608 taps and end caps, 2,278 um2, 52.3%
   * - Routing layers
     - M2 to M6 for signals, M1 for cell pins and rails
   * - Supply pins
     - M6 straps, 0.288 um wide, VDD and VSS alternating at 5.4 um

All 279 signal pins are on the south edge, the one that faces the spine.
Neighbouring pins alternate between M3 (139 pins) and M5 (140 pins), so
pins on one layer stand two group pitches apart. The clock pin is on M5 at
the middle of the edge, where the top's spine trunk taps the lane. Lanes
in the south row are mirrored about the x axis, so the order from west to
east is the same in both rows.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Span from the west corner
     - Pitch
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, ``run``,
       ``cfg_*``, ``ram_load``, ``ram_row``, ``smp_valid``, ``smp_prev``,
       ``smp_word``, ``smp_ptr``
     - 68
     - 2.00 to 27.61 um
     - 0.377 um
   * - ``ram_addr[7:0]``, ``ram_rdata[59:0]``
     - 68
     - 29.61 to 47.26 um
     - 0.260 um
   * - ``clk``
     - 1
     - 47.76 um
     -
   * - ``ram_rdata[127:60]``
     - 68
     - 48.26 to 65.91 um
     - 0.260 um
   * - ``dac_sel[63:0]``, ``dac_bin[9:0]``
     - 74
     - 67.91 to 93.53 um
     - 0.346 um

Port budgets
------------

The top's share is estimated from its launching or capturing register and
the longest wire in the floorplan above, at the slow corner with LVT cells
and the 5% late derate. An LVT scan flop with a buffer after it takes about
70 ps from clock to output. A wire repeated with BUFx12f every 100 to
150 um takes 0.58 ps/um on M4 and 0.53 ps/um on M5 with the platform's
wire values (0.40 ps/um on M7, and 0.8 ps/um with BUFx4), so 0.58 ps/um is
used. The lane's need is what its placed paths use of the cycle (888.9 ps
less 27 ps, less the budget, less the slack). Each budget is set so that
both levels keep a margin, and the larger margin stays with the level
whose figure is less certain.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top end and longest wire
     - Top estimate
     - Budget
     - Lane need at placement
   * - ``smp_word``, ``smp_prev``, ``smp_valid``
     - T2 at the west end, 415 um
     - 330 ps
     - 550 ps in
     - 121 ps
   * - ``smp_ptr``
     - ``dpc_pointer``, a 6-bit add of *P* and the offset (about
       100 ps), 280 um
     - 350 ps
     - 550 ps in
     - 119 ps
   * - ``rst_n``, ``run``
     - ``dpc_config`` and the reset synchronizer, 280 um and a fan-out to
       eight lanes (about 40 ps)
     - 290 ps
     - 350 ps in
     - 444 ps
   * - ``ram_row``, ``ram_load``, ``cfg_*``
     - ``dpc_config``, 280 um
     - 290 ps
     - 400 ps in
     - 156 ps
   * - ``ram_rdata``
     - the lane's memory, clocked 100 ps early (within 20 ps), 218 ps
       read with its 10% derate, up to 60 um unbuffered
     - 170 ps
     - 300 ps in
     - 227 ps
   * - ``ram_addr``
     - the memory's 50 ps setup, its early clock and
       up to 60 um with a buffer
     - 215 ps
     - 350 ps out
     - 149 ps
   * - ``dac_sel``, ``dac_bin``
     - T3 at the east end, 430 um, and its setup (about 30 ps)
     - 295 ps
     - 450 ps out
     - 165 ps
   * - ``scan_in``, ``scan_out``
     - the top's chain segments
     -
     - 400 ps in and out (``func``), 1,000 ps of 4,000 ps (``shift``)
     -

The minimum delays are 0 ps on every port, so no hold credit is taken for
the top's clock-to-output. In ``shift`` mode the functional ports keep
their functional budgets, because the registers at the top shift on
``clk_scan`` over the same wires.

``rst_n`` and ``run`` are the tightest lane inputs. ``rst_n`` reaches all
194 clock gate enables and every reset multiplexer, and its buffer tree
takes most of the lane's share. After clock tree synthesis a gate's clock
pin is reached earlier than the flops behind it, which the gate enable
paths must absorb. At placement the lane keeps 68 ps on ``rst_n`` and
135 ps on the gate enables. If the tree takes more, the top can meet a
smaller ``rst_n`` budget by placing a copy of the last reset register
beside each lane's pins.

These figures come from placement with ideal clocks and the platform's
wire estimates. The memory figures rest on the memory's typical-only view
and are estimates. Flat timing of the top with the placed lanes confirms
the split.

Clock tree
----------

The lane's clock pin is reached by the top's trunk, and the lane keeps its
own share of the insertion delay, from its clock pin to the clock pin of
every flop, as the specification's Clocking section gives it. Every flop is
clocked on the rising edge, so chains and paths between branches need no
lockup latch.

The clock pin feeds three kinds of branch:

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate
     - Flops
   * - Term write bus
     - none
     - 19
   * - Datapath (L1 to L5)
     - one, enabled by ``run`` or reset
     - 970
   * - Table row register
     - one, enabled by ``run``, ``ram_load`` or reset
     - 8
   * - Terms
     - 192, one for each term of each cell
     - 1,920

The tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``)
with its wires estimated on M5, which has about 19 ohm/um against the
platform's default of 51 ohm/um. Leaf clusters hold at most 16 flops within
10 um, which keeps the clock pin slew at the typical corner under the
60 ps that sign-off allows on ASAP7. The gates' own clock pins are sinks of
the top level of the tree, and each gate drives a subtree of its own, so a
gate's clock pin is reached up to about 100 ps before the flops behind it.
The enable paths of the gates (``rst_n`` and the term write decode) lose
that much of the slack that they had at placement. The tree builder
balances the branches with chains of delay buffers on the shorter ones.

Hold is repaired at the fast corner to 5 ps above zero, because flat timing
of the top reads hold inside a lane a few picoseconds worse than the lane
alone.

Scan chains
-----------

The 2,917 scan flops form four chains from ``scan_in[n]`` to
``scan_out[n]``. The flops are sorted by height into four bands of equal
count, one band a chain. A chain runs east through the lower half of its
band and back west through the upper half, in columns 2 um wide, so both
of its ends lie near the scan pins at the west end of the south edge. Each
``scan_in`` port feeds its first flop through a buffer at the pin, and the
last flop drives the buffer of its ``scan_out`` port.

The flops have only an inverting output, so a chain inverts once per flop.
The stage writes the order of every chain, scan input first, with its
length and polarity to ``build/dpc_lane/reports/scan_chains.txt``, which
the shift simulation reads.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Output for a bit shifted in
   * - 0, 1, 2
     - 729
     - inverted
   * - 3
     - 730
     - true
