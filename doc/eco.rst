Release 1.1 ECO
===============

Release 1.1 adds the ``ERROR`` register (see the interface
specification, section Error register) to the released 1.0 layout as an
engineering change order. The 1.0 RTL, constraints, flow scripts and
databases stay as they are, and ``make`` still rebuilds the 1.0 lane and
top exactly. The lane does not change. The ECO changes only the AXI slave
of the top, which stands in the middle fence of the spine, and starts from
the routed 1.0 top after its timing ECO and before fill
(``build/vidalia_dpc/5_eco.odb``), because fill and tap cells are start
cells too. The layout has no spare cells, so new cells are placed on free
sites and every metal layer of the signal routing may change.

This document is the record of release 1.1 as commit 04c7a6b built it,
and the folders, files and targets in the sections up to How the layout
is checked are that commit's. From release 1.2 the ``ERROR`` register is in the RTL, and
``eco/error_register.patch`` stays in the repository only as the record
of this ECO. The last section tells you how to run the method for a later
ECO on the 1.2 layout.

Source and synthesis
--------------------

The change is one patch, ``eco/error_register.patch``, for ``patch -p1``
on the project. It holds the RTL of the register and the model, bench
and bench settings that test it. ``make eco-source`` copies ``rtl/``,
``model/``, ``tb/``, ``tests/`` and ``design.json`` to ``build/eco1/src``,
applies the patch there, regenerates the copy's bench cases from its model
and writes ``build/eco1/design.json`` with every path pointing into the
copy. The ECO's sign-off configuration, ``signoff/vidalia_dpc_eco1.toml``,
takes that file as its design.

``make eco-synth`` synthesizes the copy with the 1.0 settings
(``flow/vidalia_dpc/config.mk``, the same cells left out and the same
thread count), with only the source files and include folder moved into
the copy. ``make eco-determinism`` runs the same recipe on an unpatched
copy and requires the 1.0 top synthesis back, apart from the source paths
that Yosys writes into its attributes.

Netlist difference
------------------

``make eco-diff`` compares the ECO synthesis with the 1.0 synthesis and
writes the patch that the layout stages apply
(``build/eco1/reports/patch.json``) and a readable list of it
(``build/eco1/reports/netlist_diff.txt``). Registers are paired by name.
Logic is paired by structure where it can be, and otherwise by function:
random simulation proposes a start net for each new one, and z3 proves
each pair over the shared ports and register states. Every module other
than ``dpc_axi_slave`` must be proven equal to its 1.0 netlist, and the
1.0 ``dpc_axi_slave`` with the patch applied must be proven equal to the
ECO synthesis. Every name that the patch uses is checked against a
netlist written from the start database.

Synthesis runs ABC over every module, so the AXI decode comes out
restructured even where its RTL did not change. Pairing by structure
alone would add 716 cells. With the functional pairing the patch is:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added
     - 134, of which 6 are the ``ERROR`` flops
   * - Register inputs rewired
     - 8 (``D`` of ``read_data[5:0]``, ``read_resp[1]`` and ``write_resp[1]``)
   * - Start cells left without a load and removed
     - 46, one of them a buffer that the 1.0 flow inserted

Note that ``dpc_prefix`` also comes out of the ECO synthesis in another
structure, although its RTL is unchanged. It is proven equal, and the
layout keeps its 1.0 cells. Sign-off's equivalence check compares the
layout with the ECO synthesis.

Layout stages
-------------

Each stage writes a database of its own under ``build/eco1`` and, as the
1.0 stages do, reruns only when the content of its inputs changes
(``flow/vidalia_dpc_eco/layout.mk``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - What it does
   * - ``eco-patch``
     - Reads ``build/vidalia_dpc/5_eco.odb``, creates the added cells and
       nets, rewires the listed pins and removes the dead cells
       (``5_patch.odb``). Each new flop is the scan twin of the flop that
       synthesis gave it, clocked from the nearest ``clk_cfg`` leaf that
       already clocks the AXI slave. Every start cell is locked while the
       new cells are legalized on free sites of the middle fence, near the
       pins that they connect, and every start cell's place and
       orientation is then compared with the start.
   * - ``eco-route``
     - Routes only the nets whose pins changed. They lose their wires and
       are routed globally in incremental mode, and the router's pin
       access is found in the same session. A DRC check over the new cells
       then names the held nets that clash with them, which are routed
       too. For the detailed route every other net is held as a special
       net whose wire is kept as exact boxes, so the router cannot move it.
       A session of its own copies the routed wires back into the database
       from before the hold (``5_patch_route.odb``), and a DRC check of the
       real layout over the routed area names any held net in a violation.
       Such nets, and nets of pins without an access point, are routed
       again in the next attempt, at most six in all.
   * - ``eco-timing``
     - The 1.0 timing ECO steps, unchanged, on the routed patch
       (``5_eco.odb``).
   * - ``eco-final``
     - Fill, the final database and the GDS with the lanes merged, as the
       1.0 final stage does (``6_final.odb``, ``6_final.gds``), and a last
       check that no start cell moved.
   * - ``eco-handoff``
     - The hand-off netlist, parasitics and timing views of the ECO top,
       each timing view in a session of its own, for ``make handoff``.

The six new flops join scan chain 5 of the top between
``write_valid`` and ``read_resp[1]``, which are both AXI slave flops on
``clk_cfg``. The chain grows by six flops, and its polarity stays as it
was, since each scan flop inverts. ``build/eco1/reports/scan_chains.txt``
gives the new chains, and the own check ``scan-shift`` shifts through them
on the ECO top.

What sign-off keeps
-------------------

The ECO's sign-off configuration includes the top's locked limits
unchanged and compares the final layout with the start in its
``[frozen]`` table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Class
     - Kept
     - Reason
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - yes
     - The ECO adds no port and moves no pin.
   * - ``placement``
     - yes
     - No start cell moves. The 46 start cells that the change leaves
       without a load are removed, and are listed as exceptions.
   * - ``clock_tree``
     - yes
     - The tree keeps its cells and places. The six new flops are new
       sinks of ``clk_cfg`` leaves and are listed as exceptions.
   * - layers ``M8``, ``M9``
     - yes
     - They carry only the power mesh.
   * - ``netlist``, ``logic``
     - no
     - The ECO adds registers and the logic in front of them.
   * - ``base_layers``
     - no
     - The ECO adds cells.
   * - layers ``M1`` to ``M7``
     - no
     - The changed nets are routed on them.

Its goals, set from the netlist difference before the ECO was run, bound
the cells added (140), removed (46) and moved (0) and the nets routed
again (350).

How the layout is checked
-------------------------

Sign-off's drc runs the deck on a sample of windows of about 10 um, a
fifth of the die. ``make eco-drc-windows`` reports which sampled windows
cover the middle fence, the new cells and the wires of the nets routed
again (``build/eco1/reports/drc_windows.txt``). The rest of that area is
covered at the metal layers by the router's rule check, which sign-off's
routing check runs over the whole die and the ECO route runs over the
routed area after its release, and at the base layers by lvs, which
holds each cell's layout to its library's. On the development build
(``runs/vidalia_dpc-eco1-dev.rst``), and again in the release run of
1.1 (``runs/vidalia_dpc-release-1.1.rst``), the deck checked 51 of the
middle fence's 136 windows and 14 of the 28 windows of the new cells.

``make eco-picture`` draws the routed ECO top and a close view of the
middle fence, with the new cells and the rerouted wires marked.

A later ECO on the 1.2 layout
-----------------------------

The method is kept for a later change to the routed 1.2 top. It starts
from the head top of the same build: the routed database after the timing
ECO (``build/vidalia_dpc/5_eco.odb``), its scan chain report and its
synthesis. Run ``make signoff`` first. The targets are those of the
sections above, and these variables choose the patch, the folders and the
names. Give the same values to every ECO target that you run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Variable
     - Default
     - Meaning
   * - ``ECO_PATCH``
     - none
     - The change, for ``patch -p1`` on the project: the RTL and the
       model, bench and cases that test it. Every ECO target fails at once
       without it.
   * - ``ECO_NAME``
     - ``eco``
     - Prefix of the names of new cells and nets, and name of the own
       checks' folder and of the pictures
   * - ``ECO_BUILD``
     - ``build/ECO_NAME``
     - Folder of the copy, its synthesis, the patch and every layout stage
   * - ``ECO_CONFIG``
     - ``signoff/vidalia_dpc_ECO_NAME.toml``
     - The ECO's sign-off configuration
   * - ``ECO_MODULE``
     - ``dpc_axi_slave``
     - The one module that may change. Every other module must be proven
       equal to the head synthesis.
   * - ``ECO_START``
     - ``build/vidalia_dpc/5_eco.odb``
     - The start database
   * - ``ECO_REGISTERS``
     - none
     - Pattern of the new flops whose paths ``eco-register-paths``
       reports
   * - ``ECO_PICTURE_FENCE``
     - ``middle``
     - Fence of the close view that ``eco-picture`` draws

Write the patch in ``eco/`` and the configuration next. Start from the
top's configuration, ``signoff/vidalia_dpc.toml``, and keep its includes,
modes, macros and allowances. Set ``design`` to ``ECO_BUILD/design.json``,
point ``synth``, ``odb`` and ``gds`` at the ECO's synthesis and final
layout, and add a ``[frozen]`` table whose start is the start database,
with the classes kept as the table of What sign-off keeps gives. Once the
netlist difference has run, list its new flops and dead cells as
exceptions and set the goals from its counts, before you run the layout.
Release 1.1's configuration, ``signoff/vidalia_dpc_eco1.toml`` at commit
04c7a6b, is a worked example. It is not kept in the head, because its
exceptions name cells of the 1.0 synthesis (``u_axi_slave._1580_`` and
others) whose names the 1.2 synthesis gives to other cells. A copy of it
would excuse cells that the ECO must hold.

Then run, with ``eco/change.patch`` standing for your patch::

    make eco-bench ECO_PATCH=eco/change.patch ECO_NAME=change
    make eco-diff ECO_PATCH=eco/change.patch ECO_NAME=change
    make eco-signoff ECO_PATCH=eco/change.patch ECO_NAME=change ECO_REGISTERS='u_axi_slave/new_flags*'
    make eco-release ECO_PATCH=eco/change.patch ECO_NAME=change
    make handoff HANDOFF_ECO=1 ECO_PATCH=eco/change.patch ECO_NAME=change

``eco-bench`` runs lock, design and bench on the patched copy.
``eco-signoff`` takes the ECO to its GDS, runs the configuration's
sign-off, and then runs the own checks on the ECO top (folder
``build/own-checks-ECO_NAME``) beside the reports in ``ECO_REPORTS``:
``eco-register-paths``, ``eco-picture`` and ``eco-drc-windows``. Every
part runs even when an earlier one misses, and the target fails if any
part failed. Take ``eco-register-paths`` out of ``ECO_REPORTS`` for a
change that adds no flop. ``eco-release`` runs the release bars, and
``make handoff`` with ``HANDOFF_ECO=1`` hands off the ECO top in place of
the head top.

Note these points before you start:

* The timing stage leaves out the memory clock trim, as in release 1.1,
  so the start's clock tree stays as it is.
* ``eco-drc-windows`` counts the windows over the middle fence, the new
  cells and the rerouted wires. A change outside the middle fence is
  still covered by its new cells and wires.
* ``make signoff`` and ``make release`` build and sign off the head top
  alone. An ECO that becomes part of a release must be added to both, as
  commit 04c7a6b did for release 1.1.

Bad inputs
~~~~~~~~~~

``make eco-cases`` feeds the method its bad inputs, and passes only when
each one is refused for its own reason. CI runs the four that need no
layout (``make eco-netlist-cases``). The patch stage's case needs the
routed head top and fails at once without it.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Case
     - Input
     - Refused with
   * - ``no_patch``
     - an ECO target run without ``ECO_PATCH``
     - ``eco: FAIL no patch given``
   * - ``applied_patch``
     - ``eco/error_register.patch`` on the head, whose RTL holds it
     - ``is already applied in the design``
   * - ``other_module``
     - ``tests/cases/bad_eco_diff/other_module.v``, whose ``dpc_config``
       drives ``mute`` through a buffer instead of an inverter
     - ``1 of 3 points differ``
   * - ``port_list``
     - ``tests/cases/bad_eco_diff/port_list.v``, which adds an output to
       ``dpc_axi_slave``
     - ``the port list of dpc_axi_slave differs``
   * - ``bad_eco_patch``
     - ``tests/cases/bad_eco_patch/patch.json``, which moves the ``D``
       pin of ``ERROR`` flop 0 to a net that nothing drives
     - ``is left undriven``
