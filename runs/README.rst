Runs
====

Each row is one run of a level's flow or of the testbench that decided
something. Timing is at SS with 5% derates and the specification's
uncertainty, before extraction unless the stage says routed. Hold is the
worst of SS and FF where both were timed. Records of the runs that changed
the design or the flow are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 8 8 10 8 11 18

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - tfu_bank
     - placement
     - +45.2
     - 0
     - +16.5
     - none (trial)
     - --
     - 3,559
     - `001-bank-first-placement.rst`
   * - 2
     - tfu
     - placement, guided
     - -94.7
     - --
     - --
     - 18% of die
     - --
     - --
     - `002-top-unit-guides.rst`
   * - 3
     - tfu
     - placement, unguided
     - +28.4
     - 0
     - --
     - 0.3% of die
     - --
     - 7,796
     - `002-top-unit-guides.rst`
   * - 4
     - tfu_bank
     - routed
     - +60.5
     - 0
     - +5.5
     - none
     - 0
     - 3,983
     - `004-bank-first-route.rst`
   * - 5
     - tfu_bank
     - routed, whole sign-off
     - +50.8
     - 0
     - +4.5
     - none
     - 0
     - 3,902
     - `005-bank-ir-drop.rst`
   * - 6
     - tfu_bank
     - SIGNOFF PASS
     - +50.8
     - 0
     - +4.5
     - none
     - 0
     - 3,902
     - `006-bank-signoff-pass.rst`
   * - 7
     - tfu
     - routed, layout sign-off checks
     - +54.4
     - 0
     - +1.1
     - none
     - 0
     - 7,926
     - `007-top-first-route.rst`
   * - 8
     - tfu
     - whole sign-off, FAIL (20 passed)
     - +54.4
     - 0
     - +1.1
     - none
     - see record
     - 7,926
     - `008-top-first-signoff.rst`
   * - 9
     - tfu
     - whole sign-off, FAIL (20 passed)
     - +26.8
     - 0
     - +0.6
     - none
     - M6.W.2, M7.W.2
     - 7,993
     - `009-top-second-signoff.rst`
   * - 10
     - tfu
     - routed, drop and placement checks
     - +27.8
     - 0
     - +7.0
     - none
     - 0 router markers
     - 8,120
     - `010-top-grid-drop.rst`
   * - 11
     - tfu
     - whole sign-off, FAIL (28 passed)
     - +27.2
     - 0
     - +7.1
     - none
     - 1 (V0.M1.AUX.3)
     - 8,120
     - `011-top-third-signoff.rst`
   * - 12
     - tfu
     - whole sign-off, OPEN (29 passed, wells on a tool row)
     - +27.2
     - 0
     - +7.1
     - none
     - 0
     - 8,120
     - `012-top-signoff-open.rst`,
       `013-top-spine-congestion.rst`
   * - 14
     - tfu_bank
     - SIGNOFF PASS, with the races run
     - +50.8
     - 0
     - +4.5
     - none
     - 0
     - 3,902
     - `014-bank-signoff-pass.rst`
   * - 15
     - both
     - extra DRC draws (``--only drc --seed N``)
     - --
     - --
     - --
     - --
     - 0 on every draw
     - --
     - `015-drc-draws.rst`
   * - 16
     - tfu
     - whole sign-off, FAIL on wells (233 untied n-wells)
     - +27.2
     - 0
     - +7.1
     - none
     - 0
     - 8,120
     - `016-top-wells.rst`
   * - 17
     - tfu
     - whole sign-off, OPEN (29 passed, levels open)
     - +39.0
     - 0
     - +7.1
     - none
     - 0
     - 8,183
     - `017-top-signoff-open.rst`
   * - 18
     - both, ECO
     - kit-update ECO, routed (layout tool's figures)
     - bank +42.0, top +43.5
     - 0
     - bank +7.5, top +10.1
     - none
     - 0 markers
     - 3,944; 8,246
     - `018-eco-kit-update.rst`
   * - 19
     - all four
     - make signoff, release 1.0: all OPEN (outline goal, levels)
     - bank +50.8, top +39.0; ECO +47.7, +36.4
     - 0
     - +4.5, +7.1; ECO +7.3, +10.0
     - none
     - 0
     - 3,902; 8,183; ECO 3,944; 8,246
     - `019-release-signoff.rst`
   * - 20
     - all four
     - make signoff on a new build folder: failed on the latency check's
       missing log; sign-off verdicts as run 19
     - as run 19
     - 0
     - as run 19
     - none
     - 0
     - as run 19
     - `020-release-signoff-latency.rst`
   * - 21
     - all four
     - make signoff, release 1.0: every step passed, all OPEN (outline goal,
       levels)
     - bank +50.8, top +39.0; ECO +47.7, +36.4
     - 0
     - +4.5, +7.1; ECO +7.3, +10.0
     - none
     - 0
     - 3,902; 8,183; ECO 3,944; 8,246
     - `021-release-signoff.rst`
   * - 22
     - both
     - further DRC draws of the frozen layouts, squares named by script
     - --
     - --
     - --
     - --
     - 0 judged
     - --
     - `022-drc-squares.rst`
   * - 23
     - both
     - function groups with the reopen cases: pass; survivor proofs tried
       at the top, none proved
     - --
     - --
     - --
     - --
     - --
     - --
     - `023-reopen-cases.rst`
   * - 24
     - all four
     - DRC draws of the ECO layouts and the frozen top's seeds 99 and 116,
       squares described
     - --
     - --
     - --
     - --
     - 0 judged
     - --
     - `024-drc-eco-squares.rst`
   * - 25
     - both
     - clock structure and scan order for hold, layouts to the final stage:
       bank 824 and top 2,223 hold buffers (from 3,422 and 11,965)
     - bank +35.8, top +52.0
     - 0
     - +0.9, +7.4
     - none
     - 0
     - 3,712; 7,365
     - `025-clock-structure.rst`
   * - 26
     - all four
     - make signoff, release 1.1: every step passed, all OPEN (outline goal,
       levels, the ECO top's frozen item as a tool row)
     - bank +42.0, top +44.7; ECO +38.7, +43.2
     - 0
     - +4.4, +5.9; ECO +3.6, +5.9
     - none
     - 0
     - 3,712; 7,365; ECO 3,712; 7,365
     - `026-release-signoff.rst`
   * - 27
     - tfu, tfu_eco
     - 6 further DRC draws each on run 26's layouts: 958 of 1,752 squares
       checked at both kits; a draw's ERROR no longer passes its target
     - --
     - --
     - --
     - --
     - 0
     - --
     - `027-drc-top-squares.rst`

   * - 28
     - tfu_bank_split, tfu_split
     - the derivative with split data SRAMs, routed and signed off on the
       updated kit: ``SIGNOFF PASS`` at both levels
     - +30.9 (est.); +42.1
     - 0
     - +1.1; +6.7
     - none
     - 0
     - 3,724; 7,448
     - `028-split-derivative.rst`
   * - 29
     - all six
     - register block mend: both tops laid out again, one routed ECO move
       and one reroute at the release top, every configuration signed off
       again (banks OPEN or PASS as before, ``tfu`` OPEN on levels,
       ``tfu_split`` PASS, ``tfu_eco`` OPEN on levels, its frozen item now passing)
     - top +3.4; split top +38.1; ECO top +1.1
     - 0
     - +7.3; +6.8; ECO +7.2
     - none
     - 0
     - 7,306; 7,506; ECO 7,306
     - `029-register-block-mend.rst`

Testbench workload runs, in Verilator at 0.937 ns:

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - run
     - design
     - quads per cycle
     - record
   * - W1
     - tile x alone in the low address bits, first workload
     - 0.673
     - `003-workload-tile-layout.rst`
   * - W2
     - same RTL, workload with reuse hints
     - 1.184
     - `003-workload-tile-layout.rst`
   * - W3
     - x and y interleaved in the low address bits
     - 1.651
     - `003-workload-tile-layout.rst`
