ECO for the late kit update, both levels
========================================

The kit update bans 138 cells (17 SLVT flops, 6 SLVT latches, 10 SLVT clock
gates and 105 cells of xp33 drive or less) and raises M1 to M5 wire
capacitance by 10% (``make eco-kit``). The frozen design uses none of the
banned cells, so the ECO had nothing to swap at either level. Its work is the
capacitance.

Starting point
--------------

Both frozen databases were timed on the updated corners before any change,
with sign-off's timing and parasitics groups (``-D layout=build/tfu_bank`` and
``-D layout=build/tfu -D bank=build/tfu_bank`` on the ECO configurations,
folders ``build/signoff/eco.start.bank`` and ``eco.start.top2``). The top's
start was timed with the frozen bank's views. Excerpt in
``excerpts/018-eco.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS, frozen kit (ps)
     - same, updated kit (ps)
     - hold func FF, frozen kit (ps)
     - same, updated kit (ps)
   * - bank
     - +50.8
     - +47.6
     - +4.5
     - +4.5
   * - top
     - +39.0
     - +37.0
     - +7.1
     - +7.1

So the update costs 2 to 3 ps of setup and nothing of hold, and the frozen
databases would already meet timing on it.

ECO
---

The stages (``eco/tfu_bank.tcl``, ``eco/tfu.tcl``) run on copies of the
frozen routed databases. With the updated RC and don't-use list they repair
slew, capacitance and fanout, then setup, then hold at SS and FF, legalize
with every unchanged cell locked, reroute the nets of changed cells, fill and
extract with the updated rules. Design repair and setup repair changed
nothing. Every added cell is a hold buffer (RSZ-0032 in the stages' logs):
hold repair works to the flow's 5 ps margin, which the frozen bank (+4.5 ps
at FF) and a few paths at the top were under, and at the top its resizing
(345 cells in RSZ-0132) left 342 cells on another master than in the frozen
top.

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - resized
     - nets rerouted
     - router markers
     - setup SS (ps)
     - hold FF (ps)
   * - bank
     - 577
     - 0
     - 2,797
     - 0
     - +42.0
     - +7.5
   * - top
     - 731
     - 342
     - 4,133
     - 0
     - +43.5
     - +10.1

The slack columns are the layout tool's own, on its extraction with the
updated rules. Sign-off's figures for the ECO databases are in run 19. The
ECO checks passed on both levels (``make eco-checks``): no banned instance,
the frozen outline, macro places and pins, the frozen abstracts, the top's
channels and keep-out, 65 scan chains shifting, SLVT 1.6% in the bank and
11.1% at the top, flat timing at func SS +42.0 ps and func FF hold +7.5 ps,
and the X check on the ECO netlists.
