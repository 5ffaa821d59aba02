The reopen cases, their faults, and the top's survivor proofs
=============================================================

Release 1.0.1 adds a directed test of the ports reopening in the first
cycle of the banks' tag sweep, which ``doc/interface.rst`` specifies and
which the release had only by reasoning. No netlist changed. The build
machine was new, so ``make handoff`` first rebuilt both levels and the ECO
from the committed files in 10 minutes; the final stages gave the cell
counts of run 21 (22,932 and 52,517).

The reopen cases
----------------

They open the aliasing run. Each of eight drains, four by a hash change
(0 to 1, 1 to 2, 2 to 3, 3 to 0) and four by COMMAND.invalidate alone,
first caches sixteen tiles in distinct sets, two in each bank, and checks
that a second pass makes no L2 request. At the write the bench's L2 moves to
new texels, and from the close on both demand ports and the predictor are
offered case demands and records, so that each takes one in its first open
cycle and in every cycle it accepts for 80 cycles. The first demand of port
0 goes to the north bank and that of port 1 to the south bank of column 0,
1, 2 or 3 in turn, and the run fails unless both kinds of drain reached all
eight banks first. Every return must carry the new texels, every case tile
must make exactly one L2 request after the reopening, and HITS, MISSES and
PREFETCHES must rise by the returns and requests seen.

On the RTL every drain gave MISSES +16, PREFETCHES +0 and HITS +194 in both
simulators; no record led to an L2 request, because the demands had
already asked for their tiles. A first try as a run of its own failed the top's
design check, which allows twelve runs (``bench/runs: 13 runs``), so the
cases moved into the aliasing run.

Faults
------

``make sim-faults`` applies each patch under ``tests/faults`` to a copy of
the RTL and runs the aliasing run on it. Both fail within the reopen cases:

.. list-table::
   :header-rows: 1

   * - bad copy
     - first error
     - caught in
   * - bank arbiter that takes a demand ahead of the sweep
     - cycle 424, old texels returned
     - the first drain (hash 0 to 1, column 0), and 24 errors after it
   * - invalidate four cycles late at column 0
     - cycle 2726, old texels returned
     - the invalidate drain with column 0 first; not the hash change
       drains, where the tiles move to other banks

A probe outside the committed cases delayed column 0's invalidate by one,
two and three cycles: the run passed each time, as the interface's margin
of three cycles allows, and failed from four. With column 3 delayed by
four it failed in the invalidate drain with column 3 first. The release's
bench, without these cases, also fails on both copies in its aliasing run
(1 and 25 errors), the late invalidate by a single wrong return.

Header comment
--------------

The comment of ``rtl/tfu_config.sv`` was corrected on the same lines. The
top was synthesized at db16a64 in a worktree against the same bank views,
and its netlist equals the new one byte for byte; the bank's synthesis does
not read the file, and its netlist at db16a64 is identical too.

Function groups
---------------

``signoff run signoff/L.toml --only lock,design,bench,coverage,mutants -j
12`` for both levels (``build/signoff/fn.L``), and ``--only mutants -j 12``
for ``tfu_eco`` (``build/signoff/mut.tfu_eco``), on commit 26f52c9, on a
machine of 15 cores and 47 GB with memory sampled every 10 s:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
     - survivors
   * - tfu_bank
     - 12 runs pass
     - 100%, 100%
     - 29 of 30, 17 of 20
     - 12, 95, 99, 106
   * - tfu
     - 12 runs pass
     - 99.7%, 99.2%
     - 28 of 30, 20 of 20
     - 10, 24
   * - tfu_eco
     - --
     - --
     - 28 of 30, 20 of 20
     - 10, 24

The bank's survivors are those of run 21, and none of them is seen by the
new cases. At the top the sign-off command tried both survivors for
equivalence to the end this time, in both configurations: two proof
processes of about 13.8 GB each, with at most 31.4 GB in use during the
frozen top's group and 40.4 GB during the ECO's, which ran beside two top
DRC draws of 4 jobs and a bank draw of 3. Neither was proved equivalent,
so 10 (``quiet_now`` without the credit, port and predictor terms) and 24
(the data SRAM's ``ce_in`` held high) stay survivors, with the reasons in
``signoff/pending``. Excerpt in ``excerpts/023-reopen-cases.txt``.

CI
--

``.ci/run`` on a clean clone of commit 62ec885, with an empty HOME, ran
``make ci``'s six steps, the new bad-RTL cases (``sim-faults``) and the
renamed equivalence targets among them: 6 passed, 0 failed, in 24
minutes, with the same survivors as above.

Not run here: the whole sign-off of any configuration. The release figures
stay those of run 21.
