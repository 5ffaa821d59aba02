Release 1.0, make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=10`` ran on a fresh
clone of commit 63bcfa1, with its build folder on the build cache that run
20 had filled, so only the stages whose inputs had changed were redone. It
took 98 minutes and ended ``signoff: every step passed``: the hand-off
views of the frozen design and the ECO, the four whole sign-off runs with
``--record``, and every own check, ECO check and bad-input case, the
latency check included. The record file did not change. Excerpt in
``excerpts/021-release-signoff.txt``.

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

These are the figures of run 19, which ran the same flow on the previous
build machine. The ECO configurations' frozen check reports no change of
logic, ports, pins, pin order or outline and no cell moved; the bank's ECO
added 577 cells and the top's 731, with 342 resized at the top. Flat timing
passed on both hierarchies (frozen func SS +45.7 ps, FF hold +4.6 ps; ECO
+42.0 ps and +7.5 ps). DRC passed on the default draw of all four
configurations, with the same stock marker counts as the frozen draws of
run 15 (bank 19,385, top 143,495).

The testbench now holds the drain, sweep and replay cases, so the mutant
figures of this run are those of the final bench: the bank kills 29 of 30
and 17 of 20, the top 28 of 30 and 20 of 20, as in run 19. In both top
configurations the mutant check passed with a note that its survivors were
not tried for equivalence, because the kernel killed the proof processes
(about 13 GB each, several at once) for lack of memory. An untried survivor
counts as a survivor, so the kill ratios are lower bounds, and the two top
survivors stay listed in ``signoff/pending`` with their reasons.
