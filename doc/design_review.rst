Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, in three passes: ordinary operation, limits and mode
changes, and the budgets. A second reading later added cases 12 to 16,
and case 17 came from the power analysis of the second-pass layout.
Each row gives the failing case, its severity, the fix made in the
specification, and the bench run or flow run that shows the fix. Bench
runs are named by their plusargs (``+test=mute`` is the run ``mute``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Table write to a stale row. L1 is behind the datapath gate, which is
       closed while muted, and tables are only written while muted. With
       row 0x92 left in lane 2's L1, a write of row 0x10 lands in row 0x92.
     - serious
     - The row register has its own gate (``run``, ``ram_load`` or reset)
       and a mux for ``ram_row``. The memory pins stay mux-free, and BRESP
       follows the write edge.
     - bench run ``tables``: rows written while muted with another row
       left in L1, read back through the output
   * - 2
     - Mute froze the pipeline. The gates closed with seven vectors in
       flight, T3 repeated its last vector, and 56 stale samples came out
       at unmute with the latency grown by the mute. L3 also captured X
       from a memory with ``ce_in`` low.
     - serious
     - Drain and hold: T1 feeds tagged mute vectors until every stage
       holds one, L5 gives a constant mute word without the table term,
       then the gates close. At unmute T1 takes the port at the edge at
       which the gates open.
     - bench runs ``mute`` and ``workload`` (constant word, latency of
       the first vector after unmute, lane 0's previous code)
   * - 3
     - Synchronous reset cannot pass a closed root gate. ``CTRL.MUTE``
       resets to 1, so the gates stay closed and L1 to T3 keep their
       power-up state, which the four-state run shows as X on ``dac_sel``.
     - serious
     - Every clock gate is held open while its domain's synchronized reset
       is asserted, and the reset values give the mute word at T3.
     - four-state run ``scripts/xcheck.sh``, bench runs ``resets_core``
       and ``resets_both`` (random start)
   * - 4
     - AXI transfers completed while the logic behind them was in reset:
       the slave answered OKAY during a core reset and dropped the
       command, and a ready registered just before ``cfg_rst_n`` completed
       a handshake that was then discarded.
     - serious
     - The core reset state is synchronized into ``clk_cfg`` and blocks
       acceptance. AXI ready and valid outputs fall as soon as
       ``cfg_rst_n`` asserts.
     - bench runs ``resets_core``, ``resets_cfg``, ``sweep_core`` and
       ``sweep_cfg`` (each reset alone during a table load and in each
       cycle of a command transfer, access in the first cycle after)
   * - 5
     - The kit's memory model ORs each write into the row. Rewriting an
       entry from 8'hFF to 8'h01 leaves 8'hFF.
     - serious
     - The project's own model of ``fakeram_256x128`` replaces the row.
     - bench run ``tables`` (a rewrite that clears bits)
   * - 6
     - The clock trunk cannot be built in 230 ps. The farthest lane clock
       pin is about 390 um from the ``clk_core`` port, at least 255 ps
       with the scan mux and branch points.
     - serious
     - Insertion split as 300 ps for the LVT trunk and 270 ps inside the
       lane, against the 600 ps cap. Flops and clock buffers are LVT.
     - insertion and skew script on the flat design (first full pass)
   * - 7
     - L4 needed eight 3:2 levels in one cycle, about 800 ps in LVT.
     - serious
     - One row per cell (rise term, fall term or zero). L4 stops at four
       rows, and L5 takes two 3:2 levels, the carry-propagate add and
       saturation.
     - placed timing of the lane, worst paths by stage in runs/
   * - 8
     - T1 to T2 carried 200 um of wire and the eight-operand prefix sum,
       915 to 965 ps in LVT.
     - serious
     - ``dpc_prefix`` and T2 sit beside T1 at the west end.
     - placed timing of the top
   * - 9
     - L1 to L2 held the pointer add, its fan-out to 128 rotator muxes and
       the group count, about 760 ps.
     - minor
     - Lane pointers are formed in ``dpc_pointer`` at the top and captured
       by L1.
     - placed timing of the lane
   * - 10
     - T2 did not carry the sample words, so a lane's word reached L1 one
       vector ahead of its pointer.
     - minor
     - T2 carries the eight sample words.
     - the model comparison in every bench run
   * - 11
     - The plan took an L1 flop's fast clock-to-output as 20 ps, where the
       fast-corner tables give 30 to 44 ps.
     - minor
     - Figure corrected. It only helps memory hold.
     - hold at the fast corner (first full pass)
   * - 12
     - A core reset while an accepted table write waits for its memory
       edge loses the command, and BVALID never rises.
     - serious
     - The configuration side ends an outstanding write with SLVERR when
       it sees the core reset, forces ``CTRL.MUTE`` to 1 and clears the
       command handshake. The target is unspecified and must be written
       again.
     - bench run ``sweep_core`` (core reset in each cycle of a command)
   * - 13
     - The DAC output budget ignored clock insertion. Counted from the
       ``clk_core`` port, T3 launches about 200 ps too late for the
       490 ps output delay, and ``smp_*`` hold fails by the capture
       latency.
     - serious
     - Port budgets count from the mean arrival of the clock at the port
       registers. The interpolator's and serializer's clocks must match
       that latency, and the integration notes give it for each release.
     - sign-off port budget and port skew checks (first full pass)
   * - 14
     - Terms sit behind write-enable gates that stay closed during reset,
       so they kept random values after power-up while the model took
       them as zero.
     - serious
     - Reset opens every term gate and clears every term to 0.
     - bench run ``resets_core`` (output after a core reset with no term
       written again)
   * - 15
     - The offsets leave T2 at the west end and cross about 200 um to
       ``dpc_pointer`` before its add, then up to 250 um to a lane. The
       plan's budget counted only the second wire.
     - closed
     - Left at one cycle. About 450 um of repeated wire, the 6-bit add and
       a register come to roughly 350 ps of the 889 ps period, and the
       routed design keeps the margin: flat setup slack at the slow corner
       is +421.8 ps from T2 to ``dpc_pointer`` and +86.7 ps from
       ``dpc_pointer`` to the lanes' first stage (release run of commit
       d7a5197).
     - placed and flat timing of the path T2 to ``dpc_pointer`` to L1; own
       check ``setup-margins``
   * - 16
     - A lane receives only its own pointer, so with *P* = 0 while muted
       odd lanes would show cells 0 to 31 and even lanes cells 32 to 63.
       Every cell would switch at every sample during mute.
     - serious
     - The top forces the prefix offsets of a tagged vector to zero, so
       every lane pointer is *P*, and the lane's mute word is cells
       ``smp_ptr`` - 32 to ``smp_ptr`` - 1.
     - bench run ``mute`` (mute word of every lane for *P* other than 0)
   * - 17
     - The term write-enable gates hang off the ungated lane clock, so the
       192 gates of each lane and the tree buffers that feed them switch
       at full rate while muted. On the second-pass netlists that branch
       took 4.53 mW, about 40% of the muted power, and muted power was
       16.92% of full load against a limit of 15%. Found after layout,
       not in the review of the plan.
     - serious
     - A branch gate on the ungated lane clock feeds the term gates and
       opens only for a registered write or during reset.
     - bench run ``terms`` and ``resets_core``; the muted power check on
       the fourth-pass netlists
