Release 1.1, make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RECORD=--record`` ran twice on fresh clones with
empty build folders, on a machine of 15 cores and 47 GB.

The first run, on commit 663c9da, passed every step but one. The ECO found
nothing to change at the top on the updated kit (no banned cell, setup and
hold met at the 5 ps margin), so the ECO top's DEF is the frozen DEF byte
for byte (``cmp`` on the two files), and the sign-off command stopped its
``frozen`` item with ``error run: frozen.start is the final layout
itself``. That item is now a ``tool:`` row in ``signoff/pending``. ``make
eco-frozen-check`` (die, core, macros and partitions, 1,228 pins, 0
differences) and the byte compare stand in for it. A run of ``--only
frozen`` with the row gave ``OPEN``.

The second run, on commit bd77bea, is the release run. Excerpt in
``excerpts/026-release-signoff.txt``; the pictures ``pictures/tfu-routed.png``,
``pictures/tfu_bank-routed.png``, the ECO's ``pictures/*-eco-*.png`` and the
top's global-route congestion ``pictures/tfu-congestion-release-1.1.png``
(no gcell over capacity, 25 over 90%) are of these layouts.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - open
     - setup SS (ps)
     - hold (ps)
     - IR VDD / VSS
     - power (mW)
     - cells
   * - tfu_bank
     - OPEN
     - 27
     - goals (outline)
     - +42.0
     - +4.4 (FF)
     - 0.35% / 0.38%
     - 34.8
     - 20,325
   * - tfu
     - OPEN
     - 29
     - levels
     - +44.7
     - +5.9 (FF)
     - 2.28% / 2.16%
     - 297.9
     - 43,221
   * - tfu_bank_eco
     - OPEN
     - 28
     - goals (outline)
     - +38.7
     - +3.6 (FF)
     - 0.35% / 0.38%
     - 34.8
     - 20,326
   * - tfu_eco
     - OPEN
     - 29
     - levels, frozen (tool)
     - +43.2
     - +5.9 (FF)
     - 2.28% / 2.16%
     - 298.7
     - 43,221

Release 1.0 (run 21) against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers, top and bank
     - 11,965 and 3,422
     - 2,223 and 824
   * - placed cells, top and bank
     - 52,517 and 22,932
     - 43,221 and 20,325
   * - all placed cells, frozen
     - 235,973
     - 205,821
   * - power at the workload, frozen and ECO
     - 298.6 and 299.4 mW
     - 297.9 and 298.7 mW
   * - SLVT share, top and bank
     - 11.3% and 1.7%
     - 6.6% and 0.5%
   * - setup SS, top and bank
     - +39.0 and +50.8 ps
     - +44.7 and +42.0 ps
   * - flat timing, setup SS and hold FF
     - +45.7 and +4.6 ps
     - +35.8 and +0.9 ps
   * - ECO cells added, top and bank
     - 731 and 577
     - 0 and 1

Own checks on the frozen hierarchy: scan shift passes on all 6 bank chains
and 59 top chains; SLVT share 0.5% and 6.6%; flat timing passes (func SS
setup +35.8 ps, FF hold +0.9 ps, at a data SRAM input inside a bank); bank
input arrival passes at SS and FF, the earliest data 13.1 ps after its
bank's mean clock at FF; hit latency 9 cycles. On the ECO hierarchy flat
timing gives +24.0 ps and +5.2 ps. Every bad-input variant failed as it
must.

The top's mutants pass at 28 of 30 and 20 of 20 in both configurations,
with survivors 10 and 24 as before. In the release runs their proofs did
not finish: the kernel stopped each proof process (about 13.5 GB) when the
machine's 47 GB ran out beside the sign-off's other jobs (peak 47.1 GB in
the memory sampled every 10 s), so the note reads that the survivors were
not tried. The frozen top's proofs did run to the end in CI's function step
on commit bd77bea (``signoff run signoff/tfu.toml --only
lock,design,bench,coverage,mutants`` at the command's default job count),
beside the release run's layout steps: the proof took 848 s and 14.1 GB,
the machine peaked at 45.3 GB of 47, and neither survivor was proved
equivalent ("28 of 30 caught (0 others proved equivalent)"). The ECO top's
proofs ran to the end after the release run, alone beside its last own
checks (``signoff run signoff/tfu_eco.toml --only mutants -j 12``, 1,032 s,
14.1 GB a proof, the machine at 32.9 GB of 47), and proved neither.

CI: ``.ci/run`` on a clean clone of commit bd77bea with an empty HOME ran
its six steps in 31 minutes, 6 passed and 0 failed.

DRC passed on the whole run's draw of all four configurations. The frozen
bank's 12 further seeds, on commit 663c9da's layout (the same DEF as the
release run's), all passed, and ``make drc-windows-tfu_bank`` counts 120 of
162 squares checked (74%), against 122 for release 1.0.1. Of the 42
unchecked squares, 24 hold logic with signal wire, 5 lie over an SRAM with
signal wire, 1 over an SRAM with cells only and 12 over SRAMs with supply
and fill only. The ECO bank's 12 further seeds, on the same DEF as the
release run's, all passed too: 119 of 162 squares (73%, against 120 for
release 1.0.1), with 25 unchecked logic squares and the ECO's one added
cell in a checked square. The top's further seeds were not drawn on these
layouts.

Not run: the top's further DRC draws, at either kit (they followed in run 27).
