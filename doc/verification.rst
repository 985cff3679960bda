Verification
============

The RTL is judged by ``signoff``'s function checks (design, bench,
gate-level simulation, coverage and mutants), run by ``make ci-function``
and by every ``signoff run`` of the top. This page says what the bench
does and lists what the checks leave open.

Bench and model
---------------

``tb/vidalia_dpc_tb.sv`` drives the top's ports from a case in
``tests/cases/NAME`` and compares ``dac_sel`` and ``dac_bin`` of every lane
with the case's expected words in every ``clk_core`` cycle, valid or not,
and every AXI response and read word with the expected one. The cases are
generated files: ``model/make_cases.py`` writes them, using the
cycle-exact model in ``model/dpc_model.py`` (pipeline, pointer, tagging,
mute drain, both resets, register file). Run ``python3
model/make_cases.py`` after changing either, and commit the cases with the
change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives
   * - ``workload``
     - tables and terms loaded, a stream at full load, then the mute held:
       the throughput, latency and power windows
   * - ``mute``
     - mute and unmute in mid-stream, a term write during the drain, a
       mute shorter than the drain, invalid vectors tagged; 16 edges of
       ``clk_core`` and ``clk_cfg`` with ``scan_mode`` high and
       ``clk_scan`` low, in which the outputs must hold while vectors
       arrive; then 36 edges of ``clk_scan`` at its own period with the
       other clocks stopped, carrying the stream and a core reset, after
       which ``CTRL.MUTE`` must keep the block muted
   * - ``tables``, ``terms``
     - table rows written while muted, broadcast and per lane, and rows
       0xFC and its eight neighbours one address bit away, all streamed;
       moderate and largest terms with saturation, a refused index, TERMS
       1 to 3
   * - ``axi``
     - reset values, every register, strobes, each staging word written
       alone with the other three read back (each bit at 0 and at 1),
       back-pressure, errors
   * - ``resets_core``, ``resets_cfg``, ``resets_both``
     - each reset and both together in mid-traffic, while drained and
       during a table write; a core reset in mid-traffic followed by an
       unmute at the first edge at which the slave takes a transfer
   * - ``sweeps``
     - a core reset and a configuration reset in each cycle of a command
       (``sweep_core`` and ``sweep_cfg`` up to release 1.0)
   * - ``trees``
     - drawn terms and rows, then their complements, and long streams
       that keep the words in range, so that most term and entry bits
       toggle through the adder tree; then every term at -1, so that
       each bit of a term row is its cell's mask bit and the inputs of
       the first adder level follow the arcs of an 800-vector stream
       (``tree_mixed`` and ``tree_static`` up to release 1.0)
   * - ``errors``, ``error_resets``
     - the ``ERROR`` register, listed under Release 1.1 bench

The first access after a reset is offered in the first ``clk_cfg``
cycle after the pin rises, and the bench fails an acceptance that comes
too early. After a configuration reset (alone or with the core reset) the
earliest allowed is the fourth ``clk_cfg`` edge after the pin rises,
because the two-stage synchronizer cannot release the slave before the
second edge and the slave's readies are registers.

``clk_scan`` is toggled only in ``mute``, at the 4 ns period that
``design.json`` gives it. Its edges then clock both trees, so the
configuration side takes an edge at every step of the model rather than at
every second one. The master is idle through them.

Mutants
-------

``signoff``'s mutants check passed both of its items on the RTL of commit
b5409f9 (signoff 1.6d, run ``mutants-probe`` on 2026-12-25, 984 s). It drew
three survivors, all in the enables of clock gates that the RTL holds open
during a reset, and set two more aside by its own rule (a memory's idle
pins, scan mode), which it then redrew.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no output shows it
   * - 10
     - ``rtl/lane/dpc_lane_input.v``: the reset term of the table-row gate
       stuck at 0
     - The row register has no reset. It then keeps a row from before the
       reset, which the memory reads only once the core is unmuted, in the
       cycle that the first, tagged, vector takes; a tagged vector uses no
       row.
   * - 15
     - ``rtl/lane/dpc_lane.v``: the lane's reset inverted in the datapath
       gate's enable
     - The lane pipeline is not reset, and its gate is then open in every
       cycle after the reset. It flushes the state from before the reset
       with the tagged vectors that the top's reset banks hold, in fewer
       cycles than any unmute takes to reach the lanes.
   * - 16
     - ``rtl/top/vidalia_dpc.v``: the top's bank-gate enable stuck at 1
     - The top's banks then run while muted. Every vector that they take
       is tagged and leaves the pointer alone, and the lanes behind them
       are stopped, so the outputs stay the mute word.

Each was applied by hand to a scratch copy of the RTL and the whole bench
run on it: all 12 runs passed with each of the three. The last scenario of
``resets_core`` (unmute at the first edge after a core reset, with traffic
from the release on) was added to reach mutant 15 and does not: the
slave takes no transfer until six ``clk_core`` edges after the reset ends,
and the lane pipeline is flushed before then. The three are listed here as
a weakness of the mutant draw on this design; they are not proved
equivalent, since the mutants check's own proof stopped undecided, and no
other proof was run.

In the release run of commit d30de88 (signoff 1.6d) the top's mutants
check passed both items. Mutants 15 and 16 survived again, and mutant 10
was set aside by the check's rule for a memory's idle pins and redrawn.
By the reasoning in the table above, each changes only when a clock gate
opens, which no output shows. The design check holds the bench to the ports
(it may not reach inside ``dut``), so a test of the gate enables
themselves is not open to it.

Survivors of six draws
^^^^^^^^^^^^^^^^^^^^^^

The mutants check was run on the patched RTL of release 1.1 with draw
seeds 1 to 6 (signoff 1.6d, 2026-12-26, 570 to 770 s each). Seeds 1 to 5
passed both items, and seed 6 failed with 23 of 30. Each survivor was
then built from the check's own mutated RTL (``mutated.v`` and the
``build.log.cmd`` of its folder) against the changed benches, and run
with ``+signoff_mutant=``\ *N*. Every run passes with no mutant on. The
1.0 bench was run the same way, on the mutated 1.1 RTL, since none of
these mutants is in the error logic and its runs ``mute``, ``tables``,
``resets_cfg``, ``resets_both``, ``sweep_cfg`` and ``tree_static`` never
address 0x0C. Its ``axi`` run fails at 0x0C on that RTL in any case, so
for mutant 8 of seed 6 only the added failures count. The table gives the
new test and its first failure (1.1 bench), or the reason that the mutant
stays.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Seed, mutant
     - Place
     - Change
     - Answer
   * - 2, 13
     - ``u_sram1`` address
     - bit 1 stuck at 0, so that rows 0xFC and 0xFE share one word
     - ``tables``: rows one address bit apart; "lane 1: dac_sel
       0xfffffffffeffffff dac_bin 107, expected ... 97"
   * - 2, 19
     - lane 1, first term adder level, static rows of cells 23 to 25,
       column 0
     - carry term ``b & c`` stuck at 0
     - ``trees`` (1.0: ``tree_static``): every term at -1; "lane 1: ...
       dac_bin 219, expected ... 221"
   * - 3, 21
     - lane 4, first term adder level, static rows of cells 56 to 58,
       column 6
     - carry terms ``(a & b) | (a & c)`` stuck at 0
     - as 2, 19; "lane 4: ... dac_bin 287, expected ... 415"
   * - 3, 14
     - ``u_core_clock_mux``, select inverter
     - ``scan_mode`` stuck at 0, so that ``clk_core`` also clocks the core
       tree in scan mode
     - ``mute``: the scan hold; "cycle 950: lane 0: dac_sel
       0x0000000000ff0000 dac_bin 153, expected 0xffffff0000000000 175"
   * - 6, 8
     - ``u_axi_slave.stage_data``
     - bit 115 inverted whenever another staging word is written
     - ``axi``: staging words alone; "transfer 28 from 0x002c: read
       0xc3ad5a3c, expected 0xc3a55a3c"
   * - 6, 15
     - ``u_cfg_clock_mux``
     - ``clk_scan`` stuck at 0, so that the configuration tree stops in
       scan mode
     - ``mute``: the core reset on ``clk_scan`` leaves ``CTRL.MUTE`` at 0;
       "cycle 1016: lane 0: dac_sel 0x00000000ffffffff dac_bin 172,
       expected 0xffffffff00000000 0"
   * - 6, 17
     - ``u_cfg_reset_sync``
     - first stage stuck at 1, so that the slave leaves reset one
       ``clk_cfg`` cycle early
     - the earliest first access after a configuration reset, in
       ``resets_cfg``, ``resets_both``, ``sweeps`` and ``error_resets``;
       "transfer 48 after a reset accepted at 718, allowed after 718"
   * - 1, 14; 3, 11; 4, 14; 4, 100; 5, 18; 6, 13; 6, 103
     - ``datapath_enable`` of one lane
     - ``run`` or the reset term stuck, or the reset inverted
     - Stays, as mutants 15 and 16 above. The gate then opens while the
       block is stopped or after a reset. While it is stopped, every input
       of the lane comes from a stopped bank of the top and equals what the
       lane already holds, and the only lane registers that can change
       (table read data, term products) feed ``dac_bin`` alone, which a
       tagged vector replaces by 0. Each of them is overwritten, in
       pipeline order, before the first untagged vector after an unmute
       reaches it.
   * - 5, 15; 6, 18
     - the top's ``datapath_enable``
     - stuck at 1
     - Stays, as mutant 16 above.
   * - 4, 1
     - lane 1, ``past_end[1]``
     - ``end_sum[0]`` stuck at 0 in ``end_sum <= 1``
     - Stays: equivalent. For an odd constant the compare does not depend
       on bit 0.
   * - 6, 2
     - lane 6, ``past_end[23]``
     - ``end_sum[2]`` stuck at 0 in ``end_sum <= 23``
     - Stays: equivalent. Clearing bit 2 changes the compare only for an
       end *E* with bit 2 set and 23 < *E* <= 27, and there is none.
   * - 6, 11
     - lane 7, second sum-tree level, triple 3, column 17
     - ``a ^ b`` stuck at 1
     - Stays: equivalent. Row *a* is the carry of three term rows whose
       sum is below 2\ :sup:`17`, so its bit 17 is 0, and row *b* carries
       bit 17 of the offset constant, so ``a ^ b`` is 1 for any terms and
       table. A model of the tree gave no exception in 200,000 draws of
       arbitrary 10-bit rows.

The check also proved 3 mutants equivalent (seed 1) and set aside, by its
rule for idle memory pins and scan mode, 2, 1, 0, 1, 2 and 1 mutants over
seeds 1 to 6. Run again with the answers above, seed 6 caught 26 of 30
(the bar is 26), seed 2 caught 30 and seed 3 caught 29, its survivor 11
being a clock gate enable.

Release 1.1 bench
-----------------

The bench of release 1.1 came with the ``ERROR`` register in
``eco/error_register.patch``. In release 1.1 it ran on the patched copy of
the sources. From release 1.2 the patch is applied in the repository, so
the bench, the model and the cases below are the project's own and every
``make bench`` runs them. Sign-off allows twelve bench runs, so the two
sweep runs of 1.0 are merged into ``sweeps`` and the two tree runs into
``trees``, with the same scenarios and new random values. The ``axi`` run
moves its unmapped offset from 0x0C to 0x34.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives
   * - ``errors``
     - reset value, aliases of 0x0C and reserved bits; each refusal cause
       alone and with others, each with a read of ``ERROR`` at the
       refusing edge (value from before) and one edge later (bit set);
       a refused read beside a clear of the same bit (the bit stays set);
       a read and a clear at one edge; all sixteen strobe patterns on a
       write to ``ERROR``
   * - ``error_resets``
     - every reset at its minimum length, with a random start: the core
       reset alone in mid-traffic with bits set (they are kept), during a
       waiting ``TERM`` write (SLVERR and ``CORE``) and swept round the
       write's answer; the configuration reset alone with all bits set
       (0 after it), dropping a waiting ``TABLE`` write (no bit); both
       together during a waiting write (0, no ``CORE``); an access to
       ``ERROR`` in the first cycle after each reset

Every run of the 1.1 bench also checks that ``axi_bvalid`` rises at the
accepting edge for each SLVERR and each write to ``CTRL``, ``STAGE``\ *n*
and ``ERROR``, that ``axi_awready`` and ``axi_arready`` are never high in
two ``clk_cfg`` cycles in a row, and that ``ERROR.CORE`` agrees with the
response of the write that a core reset met. Each new check was inverted
once in a scratch build and seen to fail. On the 1.0 RTL the ``errors``
and ``error_resets`` runs fail (142 and 25 failures, the first a read of
0x0C answered SLVERR) and the other ten pass.

A mutants run on the patched RTL (signoff 1.6d, 2026-12-26, before the
release run) at the check's default draw caught 28 of 30
(survivors 15 and 16, as in 1.0) and all 20 control mutants. Only two
mutants of the new error logic were drawn over six draws, and both were
caught. With draw seed 6 the check failed, 23 of 30 against a bar of 26,
and the 1.0 bench on the 1.0 RTL gave the same seven survivors at that
seed. Survivors of six draws, under Mutants, gives what now answers them.
With the new phases, on the development build of the ECO
(runs/vidalia_dpc-eco1-dev.rst), the default draw caught 28 of 30 again,
seed 2 caught 30, seed 3 caught 29 and seed 6 caught 26, the bar.
In the release run of 1.1 (commit 04c7a6b,
runs/vidalia_dpc-release-1.1.rst) the default draw caught 27 of 30 on
the 1.0 top and on the ECO top, and all 20 control mutants: mutants 15
and 16 survived as in 1.0, and mutant 10, which the check had set aside
by its rule for a memory's unused reads in the release run of 1.0, was
not set aside and survived, with its proof left without a verdict at
the 20 s CPU limit. The table under Mutants gives why no output shows
it. Why the check takes its rule in some runs and not in others was not
found.
The ``trees`` run also ends with every term at -1, as ``tree_static``
does.

On the 1.2 RTL, with the write-register gate, ``make ci-function``
(signoff 1.6d, 2026-12-27) passed lock, design, bench (17 of 17),
coverage and mutants. The default draw caught 28 of 30, with survivors 15
and 16 as before, and set mutant 10 aside by its rule, so the rule was
taken again in this run.
