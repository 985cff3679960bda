Releases
========

Each release is one ``make signoff`` from a clean checkout of its commit
into an empty build folder, followed by ``make release`` on that build:
``signoff run --release`` at both levels and ``make handoff``. Its views
are listed with their checksums in ``runs/handoff-COMMIT.txt``.

Release 1.0
-----------

Commit dac716d, built on 2026-12-26 (run record
``runs/vidalia_dpc-release-1.0.rst``). Both levels pass sign-off, also at
the release bars, with ``signoff/pending`` empty and no ``tb/pending``, and
every own check passes. The figures are in the README's table of targets.

Closed at 1.0
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Function
     - The testbench passes on the RTL and on both final netlists, with 8
       samples per cycle and a port-to-port latency of 8 cycles. Scan
       shift passes through every chain of both levels.
   * - Timing
     - Setup and hold are met in both modes at every corner at each level
       and flat across the hierarchy. The memory clocks meet their
       scheduled offset of 100 ps within 20 ps.
   * - Clocks, power and area
     - Insertion delay, skew, hold-buffer area, SLVT share, muted power,
       static IR drop and the die outline goals are met.
   * - Layout
     - DRC and LVS pass at both levels, with the classes of marker that a
       stock block has.
   * - Design review
     - Every finding of doc/design_review.rst has its test or run.
   * - Hand-off
     - The views of both levels are built by ``make handoff`` and read
       back. The constraints of each mode and corner give every port
       delay as a number and reproduce sign-off's port slacks within
       1 ps. The skew schedule has a row for each memory clock pin
       (doc/skew_schedule.rst), and the clock latency at the port
       registers is measured (doc/integration.rst).

Open at 1.0
~~~~~~~~~~~

None of these items fails a check. Each one is described in the README's
list of known weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - ``clk_core`` trunk flavour
     - The clock stage's setup repair swaps the root mux, the driver and
       the output bank's gate chain from LVT to SLVT, and flat skew is
       89.1 ps against the 100 ps limit. Keeping repair off the clock
       network needs a new top run.
   * - Clock-stage port budgets
     - The clock stage measures its port budgets once, before its repair.
       The route stage and sign-off measure them again.
   * - Surviving mutants
     - Mutants of the reset terms of clock-gate enables survive the
       testbench (doc/verification.rst).
   * - Memory model
     - The table memory has a typical-only timing view and an abstract
       layout, so its paths are estimates and its cells in the GDS are
       empty.
   * - Hand-off constraints
     - One file for each mode and corner, because a numeric port delay
       holds at one corner only.
   * - Lane timing views
     - ``VDD`` and ``VSS`` are listed as plain inputs of zero
       capacitance.
   * - Repeatability
     - Builds repeat exactly at the thread counts that the makefiles pin.
       Other thread counts were not compared.
   * - Recorded figures
     - ``runs/signoff.csv`` was last recorded before the closure work.
       The 1.0 figures lie within its 2% and the record check passes.

Release 1.1
-----------

Commit 04c7a6b, built on 2026-12-27 (run record
``runs/vidalia_dpc-release-1.1.rst``). Release 1.1 adds the ``ERROR``
register at offset 0x0C (interface specification, section Error register)
as an ECO on the 1.0 layout (doc/eco.rst), and hands off lane timing views
whose supplies are supply pins. The lane, the 1.0 top and the ECO
configuration pass sign-off, the lane and the ECO configuration also at
the release bars, with ``signoff/pending`` empty and no ``tb/pending``;
the ECO keeps its ``[frozen]`` classes and meets its goals, and every own
check passes on the ECO top. The rebuilt lane and 1.0 top equal release
1.0 byte for byte in the GDS. The figures are in the README's table of
targets.

What 1.1 closes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Cause of a refused write
     - Software reads the cause of every SLVERR from ``ERROR``. The bench
       checks it at the ports, on the RTL and on the ECO's netlist.
   * - ECO layout
     - 134 cells added, 46 removed, none moved or resized, 345 nets
       routed again against the goal of 350; ``ports``, ``clock_tree``,
       ``placement``, ``pins``, ``pin_order``, ``outline`` and the layers
       M8 and M9 kept. Setup and hold through the ``ERROR`` register are
       met in both modes at SS and FF, worst hold +10.6 ps at FF.
   * - Lane timing views
     - The hand-off's lane views list ``VDD`` and ``VSS`` as ``pg_pin``
       groups. The top flow and sign-off read the views as written, which
       give the same slack at every endpoint (doc/integration.rst).
   * - Scan chain report
     - ``scan_chains.txt`` is part of the hand-off, with each chain's
       length and polarity, as the interface specification promises.
   * - Recorded figures
     - ``runs/signoff.csv`` holds the figures of the 1.1 release run for
       the lane, the 1.0 top and the ECO configuration.
   * - Mutant draw
     - Both benches catch the seven survivors of draw seeds 1 to 6 that a
       port can show (doc/verification.rst, Survivors of six draws).

Still open at 1.1
~~~~~~~~~~~~~~~~~

The items open at 1.0 stay open, apart from the lane timing views and
the recorded figures. Not part of 1.1: the ``clk_core`` trunk cells that
the clock stage's setup repair swaps to SLVT (flat skew 89.1 ps), and the
clock stage's port budgets measured before its repair. The ECO adds
these:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - ECO routing
     - The route holds untouched nets and routes again the held nets that
       its checks find in a clash: 12 in the release run, which leaves 5
       nets of margin under the goal of 350.
   * - DRC sample
     - Sign-off's drc checked 14 of the 28 windows of the new cells, and
       not the window of three end-of-line keep-out markers of the
       router's check on ``u_axi_slave/eco1_net_102``, of a form that the
       1.0 top also has and that sign-off's routing check does not
       report. The router's rule check and lvs cover the rest of the
       ECO's area.
   * - Memory clock trim
     - The 1.0 clock trim is not idempotent, so the ECO's timing stage
       leaves it out, and the memory clocks stay as released.
   * - ECO synthesis
     - The ECO synthesis also restructures ``dpc_prefix``, whose RTL did
       not change. It is proven equal, and the layout keeps its 1.0
       cells.
   * - Surviving mutants
     - The enables of the datapath clock gates and three equivalent
       compares and sums stay as survivors of draw seeds 1 to 6. The
       default draw's mutant 10 was set aside by the check's rule in the
       release run of 1.0 and counted as a survivor in the release run of
       1.1 (27 of 30, bar 26); the cause of the difference was not found.
   * - Concurrent records
     - The 1.0 top's and the ECO configuration's sign-off both write
       ``runs/signoff.csv`` with ``--record`` in one ``make signoff``; the
       writes are not locked against each other. In the 1.1 run they
       ended 47 minutes apart and the file holds all three row sets.

Release 1.2
-----------

Release 1.2 rebuilds both levels from the RTL with the same function,
ports, clocks, outline, pin plan, fences, memories and power grid. The
``ERROR`` register is part of the RTL (interface specification, section
Error register), so the default flow has no ECO. The build recovers power
and clock margin that 1.1 left open.

Targets of 1.2
~~~~~~~~~~~~~~

These targets were set before the 1.2 build. The sign-off limits stay as
they are, and the power figure is also a goal of the top's configuration
(``power_mw`` at most 62.0 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - 1.1
     - 1.2
   * - Muted standard-cell power, share of full load
     - 11.35%
     - at most 8.0%
   * - Sign-off ``power_mw`` of the top
     - 65.35 mW
     - at most 62.0 mW
   * - Full-load standard-cell power of the own check
     - 64.42 mW
     - below 64.42 mW
   * - SLVT share of cells over all levels
     - 17.77%
     - at most 10%
   * - Flat ``clk_core`` skew outside scheduled offsets
     - 89.1 ps
     - at most 60 ps
   * - Insertion delay, any flop or memory clock pin
     - 528.1 ps
     - at most 600 ps
   * - Memory clock offset
     - 95.2 to 103.5 ps early
     - 100 ps early within 20 ps, set by the clock stage or by a trim
       that changes nothing when run on its own result
   * - Clock cells changed after the tree stage
     - root mux, driver and output bank gate chain swapped to SLVT
     - none, apart from swaps that a named step makes on purpose
   * - Setup and hold, every level and flat, both modes, every corner
     - at least 0
     - at least 0, each margin compared with 1.1 and any loss of more
       than 5 ps explained
   * - Hold buffers, IR drop, lane utilization, channels
     - 2.33%, 1.064%, 51.99%, 10.512 um
     - under 10% of cell area, within the rail budgets, 52%, at most
       12 um

The power work follows the record "Muted power: where it goes". The
lane's write-register branch (19 registers behind a balancing chain of
11 buffers, clocked at full rate while muted) gets a clock gate in the
RTL, and a threshold-voltage stage on the routed lane swaps SLVT cells to
LVT where every path through them keeps a guard band. The clock stage
freezes the clock network once the tree is built, so later repair can
neither swap nor move a clock cell, and measures its port budgets again
in a session of its own on the repaired database.
Each table memory is clocked through a clock gate of its own, enabled
by the memory's ``ce_in``, since the memory's clock pin draws its charge
on every edge, enabled or not.

State before the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head's layout flow, that of commit bb71a24, which clocks each table
memory through a clock gate of its own enabled by the memory's ``ce_in``
(specification, section Clocks, resets and modes), was built on 2026-12-28
(``runs/vidalia_dpc-1.2-dev.rst``, section Build with gated memory
clocks). Both levels pass sign-off, the lane with 27 checks and the top
with 30, each run with ``--record``, and every own check passes. The build
meets every target of 1.2 but one part of one: every setup and hold margin
is at least 0, but four of them lost more than 5 ps against 1.1 without a
traced cause.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 1.2 target
     - Figure of the head's build
   * - Sign-off ``power_mw`` of the top
     - at most 62.0 mW
     - 41.91 mW
   * - Muted standard-cell power, share of full load
     - at most 8.0%
     - 6.72% (3.8961 of 57.9910 mW)
   * - Full-load standard-cell power of the own check
     - below 64.42 mW
     - 57.99 mW
   * - SLVT share of cells over all levels
     - at most 10%
     - 1.38% (lane 0.24%, top 14.19%)
   * - Flat ``clk_core`` skew
     - at most 60 ps
     - 42.5 ps
   * - Insertion delay, any flop or memory clock pin
     - at most 600 ps
     - 528.2 ps
   * - Memory clock offset
     - 100 ps early within 20 ps
     - 87.8 to 104.1 ps early; the trim changes nothing when run on its
       own result
   * - Clock cells changed after the tree stage
     - only swaps of named steps
     - lane none; top 18, each made by the lane or the memory trim
   * - Setup and hold, every level and flat
     - at least 0, each margin compared with 1.1 and any loss of more
       than 5 ps explained
     - at least 0: flat setup +22.0 ps func, hold +4.5 ps in both modes;
       top hold +4.1 ps (sign-off). Missed in part, since four losses
       have no traced cause (run record, section Margins against 1.1):
       the lane's setup over flops (+35.6 ps against +51.6, 16.0 ps
       lost), the top's setup over flops and memories (+43.9 against
       +53.8, 9.9 ps), 30.5 ps of the 39.9 ps lost at the top's lane pins
       (+45.3 against +85.2) and the core reset's recovery (+780.8,
       +818.5 and +832.2 ps at SS, TT and FF, 7.9, 6.4 and 7.1 ps lost).
       The lane's sign-off setup (+26.1 against +35.5) has its cause.
   * - Hold buffers, IR drop, lane utilization, channels
     - 2.33%, 1.064%, 51.99%, 10.512 um
     - under 10% of cell area, within the rail budgets, 52%, at most
       12 um

The power work follows the record "Muted power: where it goes". The
lane's write-register branch (19 registers behind a balancing chain of
11 buffers, clocked at full rate while muted) gets a clock gate in the
RTL, and a threshold-voltage stage on the routed lane swaps SLVT cells to
LVT where every path through them keeps a guard band. The clock stage
freezes the clock network once the tree is built, so later repair can
neither swap nor move a clock cell, and measures its port budgets again
in a session of its own on the repaired database.
Each table memory is clocked through a clock gate of its own, enabled
by the memory's ``ce_in``, since the memory's clock pin draws its charge
on every edge, enabled or not.

State before the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head's layout flow, that of commit bb71a24, which clocks each table
memory through a clock gate of its own enabled by the memory's ``ce_in``
(specification, section Clocks, resets and modes), was built on 2026-12-28
(``runs/vidalia_dpc-1.2-dev.rst``, section Build with gated memory
clocks). Both levels pass sign-off, the lane with 27 checks and the top
with 30, each run with ``--record``, and every own check passes. The build
meets every target of 1.2 but one part of one: every setup and hold margin
is at least 0, but four of them lost more than 5 ps against 1.1 without a
traced cause.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 1.2 target
     - Figure of the head's build
   * - Sign-off ``power_mw`` of the top
     - at most 62.0 mW
     - 41.91 mW
   * - Muted standard-cell power, share of full load
     - at most 8.0%
     - 6.72% (3.8961 of 57.9910 mW)
   * - Full-load standard-cell power of the own check
     - below 64.42 mW
     - 57.99 mW
   * - SLVT share of cells over all levels
     - at most 10%
     - 1.38% (lane 0.24%, top 14.19%)
   * - Flat ``clk_core`` skew
     - at most 60 ps
     - 42.5 ps
   * - Insertion delay, any flop or memory clock pin
     - at most 600 ps
     - 528.2 ps
   * - Memory clock offset
     - 100 ps early within 20 ps
     - 87.8 to 104.1 ps early; the trim changes nothing when run on its
       own result
   * - Clock cells changed after the tree stage
     - only swaps of named steps
     - lane none; top 18, each made by the lane or the memory trim
   * - Setup and hold, every level and flat
     - at least 0, each margin compared with 1.1 and any loss of more
       than 5 ps explained
     - at least 0: flat setup +22.0 ps func, hold +4.5 ps in both modes;
       top hold +4.1 ps (sign-off). Missed in part: four losses have no
       traced cause (run record, section Margins against 1.1), the lane's setup over flops (+35.6 ps against +51.6,
       16.0 ps lost), the top's setup over flops and memories (+43.9
       against +53.8, 9.9 ps), 30.5 ps of the 39.9 ps lost at the top's
       lane pins (+45.3 against +85.2) and the core reset's recovery
       (+780.8, +818.5 and +832.2 ps at SS, TT and FF, 7.9, 6.4 and
       7.1 ps lost). The lane's sign-off setup (+26.1 against +35.5) has
       its cause.
   * - Hold buffers, IR drop, lane utilization, channels
     - under 10%, rail budgets, 52%, at most 12 um
     - 3.05%, VDD 0.692% and VSS 0.804%, 52.03%, 10.51 um (channels from
       the floorplan check of commit 8d0e077; the floorplan is unchanged)

``power_mw`` is the mean over the bench's ``workload`` run (3,966 ns),
in which the memories are enabled in about a tenth of the cycles: while
tables are written and while samples stream. Each memory's clock pin
draws 3.03 mW while its memory is enabled, so at full load, with every
memory enabled in every cycle, the memories' clock power is the same as
without the gates, about 21.9 mW more than in the workload's mean. The
gates save power while muted and while configuring.
