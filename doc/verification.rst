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
       mute shorter than the drain, invalid vectors tagged
   * - ``tables``, ``terms``
     - table rows written while muted, broadcast and per lane; moderate
       and largest terms with saturation, a refused index, TERMS 1 to 3
   * - ``axi``
     - reset values, every register, strobes, back-pressure, errors
   * - ``resets_core``, ``resets_cfg``, ``resets_both``
     - each reset and both together in mid-traffic, while drained and
       during a table write; a core reset in mid-traffic followed by an
       unmute at the first edge at which the slave takes a transfer
   * - ``sweep_core``, ``sweep_cfg``
     - a reset in each cycle of a command
   * - ``tree_mixed``, ``tree_static``
     - drawn terms and rows, then their complements, and long streams
       that keep the words in range, so that most term and entry bits
       toggle through the adder tree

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

Release 1.1 bench
-----------------

The bench of release 1.1 is part of ``eco/error_register.patch`` and runs
on the patched copy (``make eco-bench``, and in every sign-off run of
``signoff/vidalia_dpc_eco1.toml``). The copy's model keeps ``ERROR`` as
the interface specification gives it, and its cases are generated into
``build/eco1/src/tests/cases`` when the copy is made. The bench takes the
folder of its cases from ``+cases=``, which ``scripts/eco_source.py``
adds to every run. Sign-off allows twelve bench runs, so the two sweep
runs are merged into ``sweeps`` and the two tree runs into ``trees``, with
the same scenarios and new random values. The ``axi`` run moves its
unmapped offset from 0x0C to 0x34.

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
caught. With draw seed 6 the check fails, 23 of 30 against a bar of 26,
and the 1.0 bench on the 1.0 RTL gives the same seven survivors at that
seed (a rotation compare bit, ``stage_data[115]``, a compressor sum bit,
the datapath gate enable twice, ``clk_scan`` held at 0 and the first stage
of the configuration reset synchronizer). They are listed as a weakness
of the 1.0 bench, not of the change.
