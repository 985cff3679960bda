Vidalia-DPC, timing ECO trial on the fourth pass
================================================

The threshold-voltage swap ECO (``flow/vidalia_dpc/eco.tcl``, in the
form committed with this record; its extraction step has since stopped
writing the database, which changes no figure below) was run by hand, session by session in
the order that ``make top-eco`` runs them, on the fourth pass's routed
top (``5_route.odb`` of the fourth pass, flow at commit 1c22f2a), with 4
threads on 2026-12-25. Its output was not filled, streamed or signed off.

What it showed
--------------

- Read the way sign-off reads it (one corner a session, constraints after
  the parasitics), the routed top's hold in functional mode at the fast
  corner was -3.04 ps at ``u_prefix/sample[54]``, which is sign-off's
  figure for the same layout (-3.038 ps, fourth-pass sign-off), and in
  shift mode -0.53 ps (sign-off: -0.5 ps).
- With the constraints read before the parasitics, as the flow's stages
  read them, the port budgets took another reference register and the same
  path read +7.9 ps. With the platform's own sequential Liberty, whose clock
  gate passes no edge in OpenSTA while ``SE`` is held at 1, shift mode at
  the fast corner read +9.5 ps.
- The ECO swapped 70 ``BUFx2`` cells from LVT to RVT in four rounds, all in
  functional mode at the fast corner: the port buffers and leaf hold
  buffers of the sample inputs. No other session swapped a cell, and the
  last session undid none.

Session summaries
-----------------

Lines copied from the eight session logs (``eco:`` lines, without the
per-swap lines), in order::

   eco: record in func mode at SS on build/eco-dev/5_route_p4.odb
   eco: before, func mode at SS: setup 0.0 ps, hold 20.2 ps
   eco: setup budget of 8781 cells recorded
   eco: after, func mode at SS: setup 0.0 ps, hold 20.2 ps
   eco: hold in func mode at FF on build/eco-dev/vt1/e1.odb
   eco: before, func mode at FF: setup 27.7 ps, hold -3.0 ps
   eco: round 1, 38 endpoints under 4 ps of hold, 38 cells swapped
   eco: round 2, 22 endpoints under 4 ps of hold, 22 cells swapped
   eco: round 3, 7 endpoints under 4 ps of hold, 7 cells swapped
   eco: round 4, 3 endpoints under 4 ps of hold, 3 cells swapped
   eco: 70 swaps in func mode at FF
   eco: after, func mode at FF: setup 27.7 ps, hold 4.0 ps
   eco: hold in func mode at TT on build/eco-dev/vt1/e2.odb
   eco: before, func mode at TT: setup 0.0 ps, hold 12.1 ps
   eco: 0 swaps in func mode at TT
   eco: after, func mode at TT: setup 0.0 ps, hold 12.1 ps
   eco: hold in func mode at SS on build/eco-dev/vt1/e3.odb
   eco: before, func mode at SS: setup 0.0 ps, hold 20.2 ps
   eco: 0 swaps in func mode at SS
   eco: after, func mode at SS: setup 0.0 ps, hold 20.2 ps
   eco: hold in shift mode at FF on build/eco-dev/vt1/e4.odb
   eco: before, shift mode at FF: setup 836.9 ps, hold 4.5 ps
   eco: 0 swaps in shift mode at FF
   eco: after, shift mode at FF: setup 836.9 ps, hold 4.5 ps
   eco: hold in shift mode at TT on build/eco-dev/vt1/e5.odb
   eco: before, shift mode at TT: setup 822.0 ps, hold 12.1 ps
   eco: 0 swaps in shift mode at TT
   eco: after, shift mode at TT: setup 822.0 ps, hold 12.1 ps
   eco: hold in shift mode at SS on build/eco-dev/vt1/e6.odb
   eco: before, shift mode at SS: setup 784.3 ps, hold 24.7 ps
   eco: 0 swaps in shift mode at SS
   eco: after, shift mode at SS: setup 784.3 ps, hold 24.7 ps
   eco: check in func mode at SS on build/eco-dev/vt1/e7.odb
   eco: before, func mode at SS: setup 0.0 ps, hold 20.2 ps
   eco: 70 cells keep a slower flavour, 0 swaps undone
   eco: after, func mode at SS: setup 0.0 ps, hold 20.2 ps
