Top, third whole sign-off run
=============================

The layout of run 10 was given a whole run, with ``--record``. It took 25
minutes and ended SIGNOFF FAIL with 28 checks passed (excerpt in
``excerpts/011-tfu-signoff.txt``). The crossings, the rebuilt counters and
the AHB-Lite entries of run 9 pass as listed, and so do structure, rtl,
equivalence, the 24 gate-level runs, IR drop, power and routing.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - figure
     - run 9
     - run 11
   * - setup, SS
     - +26.8 ps
     - +27.2 ps
   * - hold, FF
     - +0.6 ps
     - +7.1 ps
   * - drop, VDD and VSS
     - 3.53%, 3.45%
     - 2.28%, 2.16%
   * - power
     - 297.9 mW
     - 298.5 mW
   * - cell area
     - 7,993 um2
     - 8,120 um2
   * - checks passed
     - 20
     - 28

Two items failed. The DRC sample (351 of 1,752 windows) found one
V0.M1.AUX.3 fault at (318.03, 108.14) um: the router had put an M1 patch
beside a V0 cut of an OAI21x1 while reaching its A2 pin, which the router's
own rules do not cover. A new routed ECO stage (``flow/tfu/eco.tcl``)
destroys that net's wires and routes it again on M2 and up. A first try that
allowed M1 again left an open at a neighbour's pin, and with M2 and up the
net connected by vias alone with no router marker. The stage names the net,
and fails if a later layout no longer has it.

LVS failed its wells item on 1,585 n-wells, all inside the bank copies. The
same bank passes the item at its own level, and its cell in the top's GDS is
drawn exactly as in its library. The check counts the copies' wells at the top
but not their taps, so the item stays open as a row of the sign-off command
(``tool:``) in ``signoff/pending``.

The record check had no row to compare, so the run wrote its 15 figures to
``signoff.csv``; they are rewritten by the next whole run.
