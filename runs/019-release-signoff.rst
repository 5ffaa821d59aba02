Release 1.0, make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=10`` ran on a fresh
clone of commit 605ae46 (a commit lost with the machine that ran it: it
never reached this repository's history), with its build folder on the project's build cache,
so that only stages whose inputs had changed were redone. It rebuilt the
hand-off views of the frozen design and the ECO, ran the four whole
sign-offs with ``--record``, and then every own check, ECO check and
bad-input variant. Excerpt in ``excerpts/019-release-signoff.txt``.

The whole run of ``tfu_eco`` was killed by the kernel for lack of memory
(a 14 GB process, with a DRC draw and a mutant run of other work beside
it), so the target ended ``signoff: failed: tfu_eco`` with every other step
passed. The same command for that configuration was run again alone on the
same clone and build, and its verdict and figures are the ones below.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - open
     - setup SS (ps)
     - hold FF (ps)
     - IR VDD / VSS
     - power (mW)
   * - tfu_bank
     - OPEN
     - 27
     - goals (outline)
     - +50.8
     - +4.5
     - 0.35% / 0.38%
     - 34.8
   * - tfu
     - OPEN
     - 29
     - levels
     - +39.0
     - +7.1
     - 2.28% / 2.16%
     - 298.6
   * - tfu_bank_eco
     - OPEN
     - 28
     - goals (outline)
     - +47.7
     - +7.3
     - 0.35% / 0.38%
     - 34.8
   * - tfu_eco
     - OPEN
     - 30
     - levels
     - +36.4
     - +10.0
     - 2.28% / 2.16%
     - 299.4

The ECO configurations' frozen check reports no change of logic, ports,
pins, pin order or outline, and no cell moved: the bank's ECO added 577
cells and the top's 731, with 342 resized at the top. Flat timing passed on
both hierarchies (frozen func SS +45.7 ps, FF hold +4.6 ps; ECO +42.0 ps and
+7.5 ps). DRC passed on the default draw at all four configurations, and
the extra draws of run 15 cover more of the frozen layouts. The ECO layouts
had only the default draw.

The ``tfu_eco`` mutant check passed, but its note says that the survivors
were not tried for equivalence, because the proof's process was also killed
for memory. Survivors are reported as survivors in that case, so this costs
nothing in the verdict.
