Clock structure and scan order for hold
========================================

Release 1.0 spent 11,965 hold buffers at the top and 3,422 in each bank
(run 15's classes, ``excerpts/015-hold-buffers.txt``). At the top, 7,552
sat on scan hops, 6,119 of them between flops of two clock gates under one
column tap, and every top register was 7 to 10 clock cells below its tap.
The changes below were judged at the clock tree before repair
(``make LEVEL-clock-report``) and at the final layout
(``scripts/hold_buffers.py``), one layout at a time.

Scan order by clock gate
------------------------

The stitch now walks one clock gate's flops, or one tap's ungated flops, at
a time. On its own, with the old trunk, this took the top to 3,249 hold
buffers (chain hops 167, ports 1,987, spine 1,094) and 43,534 cells, with
setup +50.6 ps at SS and hold +4.9 ps at FF, and the bank to 1,151 (chain
56, ports 572, internal 523, of them 401 into the data SRAMs).

Hold repair without padding
---------------------------

The bank's route log showed where most of its internal class came from.
After the setup round at global route, which resized 372 cells (137 of them
to a faster threshold) for two failing ends, the hold round found one end
under its 5 ps margin and still added 282 buffers::

  [INFO RSZ-0046] Found 1 endpoints with hold violations.
      final |     393 |     282 |            0 |    +0.5% |   8.439 |   0.000 | u_return.g_entry\[6\].stored\[211\]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 282 hold buffers.

The repair pads ends that meet the margin narrowly unless told not to, so
both levels now repair only the ends under the margin, and the bank's setup
round at global route changes only cells on failing paths. The options come
from the layout hook (``tools/``). The bank went to 820 hold buffers and
20,321 cells, with setup +35.8 ps at SS and hold +0.9 ps at FF, and flat
timing passes with the same +0.9 ps.

Register taps behind a chain
----------------------------

The column points now drive only the partitions' pins, and each column's
registers hang on a register tap behind a chain of trunk buffers.

- Four buffers (a session before this one): the partitions' pins came to
  124 to 143 ps at FF and the registers to 242 to 327 ps, some 40 ps later
  than the banks' registers. The route stage stopped on setup, 22.1 ps
  short at SS after the repair at global route.
- Two buffers at every column: registers 224 to 305 ps. Tap 1, which clocks
  both return ports (6,757 registers), came about 20 ps later than the other
  taps, one level deeper. Its demand-port registers on tap 0 sat 22 ps
  before the mean, so the demand inputs' setup missed by 30 ps after the
  clock tree's repair. Not taken further.
- Two buffers, one at column 1: registers 222 to 292 ps, tap means 246,
  264, 248 and 258 ps before routing. Routed with the old trunk rule, this
  gave 2,522 hold buffers, 43,110 cells, setup +52.3 ps and hold +6.7 ps,
  and flat timing passed.

Trunk rule and the core inputs' hold margin
-------------------------------------------

The plan's review found that the router had written the whole trunk as a
taper, at the least width and without the double-width rule's spacing::

  [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written as taper, ...
  [INFO DRT-9922] 1189 um of the wire of nets with a non-default rule are written as TAPER.

A double-spacing rule at the least width is kept (85 um of taper left, at
pins). On its own it took the top to 2,800 hold buffers, with the ports'
class up from 1,475 to 1,683, because the routed clock moved a few ps.

The extra hold margin at the core inputs was then set from flat timing of
this tree rather than kept at release 1.0's 15 ps. Each value below is one
routed layout with the new rule.

.. list-table::
   :header-rows: 1

   * - extra margin
     - hold buffers
     - ports
     - spine
     - chain hops
     - cells
     - setup SS (ps)
     - flat hold FF (ps)
   * - 15 ps
     - 2,800
     - 1,683
     - 986
     - 118
     - 43,548 (routed stage)
     - +46.1
     - --
   * - 0 ps
     - 1,554
     - 1,034
     - 479
     - 41
     - 42,306
     - +61.1
     - -2.5, demand inputs
   * - 5 ps
     - 1,699
     - 1,187
     - 476
     - 36
     - 42,432
     - +65.1
     - -2.0, demand inputs
   * - 10 ps
     - 1,963
     - 1,407
     - 518
     - 38
     - 42,695
     - +64.5
     - +0.6, a predictor input

In flat timing of the 10 ps layout the mean clock of all registers is 8.0 ps
before the top's own at FF (253.2 against 261.2 ps), which is the gap the
margin covers.

The ECO on the new layouts
--------------------------

The first ``make signoff`` of the new layout stopped in the top's ECO. The
ECO's repair padded 323 ends that met hold with 232 buffers, and its router
then left 1,371 faults, M1 spacing at the clock pins of flops that the ECO
had not touched::

  Violations left: 997 Metal Spacing on M1, 362 Corner Spacing on M1, ...
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Without padding, the ECO added 8 hold buffers at the top (4 in the bank),
and the router still left 4,744 faults of the same kind. The router's last
pass laid M1 patches on clock nets under their double-spacing rule. A run
of the same script without any repair closed clean, and so did an
incremental route of 40 unrouted nets outside the script. The ECO now
routes from M2 up, as the top's routed fix-up stage already did, and closes
with no fault.

What the first sign-off of these layouts found
----------------------------------------------

A ``make signoff`` on the 10 ps layouts ran far enough to find three
faults, and was stopped:

- The bank's hold missed by 0.8 ps at SS and 0.3 ps at TT, from
  ``prefetch_data[12]``. Sign-off takes the port budgets from its own
  reference register, a few ps from the flow's, and the flow no longer
  pads. The bank's routed repair now takes its inputs 3 ps early, padding
  only those under it: 4 more buffers, and ``--only slack`` passes.
- ``l2_request_ready`` met an OR gate with no buffer (``port_buffers``). A
  rebuilt cone at placement had taken the buffer out. The top now puts a
  buffer back behind any input that meets logic directly (19 at
  placement).
- 15 n-wells reached no tap at x = 708.2 um, in a 1 um slot between the
  placement blockages of two M9 straps at the spine's east end. Straps
  closer than 2 um are now blocked together. ``--only lvs,electrical`` on
  the new top passed both.

These changes moved the top's placement, which took its hold buffers from
1,963 to 2,223, mostly on scan hops and spine paths.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - hold buffers
     - chain hops
     - ports
     - internal
     - partition
     - cells
     - setup SS (ps)
     - hold FF (ps)
   * - tfu_bank
     - release 1.0 (run 15)
     - 3,422
     - 2,464
     - 522
     - 436
     - --
     - 22,932
     - +50.8
     - +4.5
   * - tfu_bank
     - scan order
     - 1,151
     - 56
     - 572
     - 523
     - --
     - --
     - --
     - --
   * - tfu_bank
     - no padding
     - 820
     - 13
     - 516
     - 291
     - --
     - 20,321
     - +35.8
     - +0.9
   * - tfu_bank
     - inputs 3 ps early at the routed repair, release 1.1
     - 824
     - 13
     - 520
     - 291
     - --
     - 20,325
     - +35.8
     - +0.9
   * - tfu
     - release 1.0 (run 15)
     - 11,965
     - 7,552
     - 2,469
     - 1,929
     - --
     - 52,517
     - +39.0
     - +7.1
   * - tfu
     - scan order
     - 3,249
     - 167
     - 1,987
     - 1,094
     - 1
     - 43,534
     - +50.6
     - +4.9
   * - tfu
     - chain of four
     - route stopped
     - --
     - --
     - --
     - --
     - --
     - -22.1 at global route
     - --
   * - tfu
     - chain of 2, 1, 2, 2, no padding
     - 2,522
     - 119
     - 1,475
     - 910
     - 18
     - 43,110
     - +52.3
     - +6.7
   * - tfu
     - double spacing, 10 ps margin
     - 1,963
     - 38
     - 1,407
     - 518
     - 0
     - 42,695
     - +64.5
     - +1.8
   * - tfu
     - port buffers and tap slots mended, release 1.1
     - 2,223
     - 141
     - 1,323
     - 745
     - 12
     - 43,221
     - +52.0
     - +7.4

Setup and hold in the last two columns are the flow's own figures at the
final stage, except release 1.0's, which are run 21's sign-off figures.
The top's ports class is what is left, and the plan explains why: the timer
takes no common clock path between a port's reference register and the
register that captures the port, so each core input pays its register's
early-to-late spread. The extra hold margin at the core inputs
adds about one buffer to each of them (1,407 with 10 ps, 1,034 with none).

The bank's inputs were checked against what the top delivers (``make
bank-input-arrival`` on the routed top at FF): the earliest data reaches a
bank's pins 12.8 ps after its mean register clock (12.3 ps on the release
1.1 layout). The minimum delay of 0
stays, for the reason given in the plan.

Not checked at these layouts: the whole sign-off, which run 26 gives for
the chosen one. The four-buffer layout's route stage stopped, so it has no
final figures.

Excerpt in ``excerpts/025-clock-structure.txt``.
