make signoff on a new build folder: the latency check had no log
=================================================================

The build machine was replaced, so the build folder started empty. ``make
handoff`` first rebuilt both levels and the ECO from the committed files,
in about 14 minutes on 4 threads. The bank and the top came out as before: the
same cell counts (22,932 and 52,517), slack and wire length as run 19, and
the default DRC draws gave the same marker counts as run 15 (bank 19,385,
top 143,495). The first build found two stages that had only worked on the
old folder, because they read a file left by an earlier run:

- The top's route stage read the router's congestion report, which the
  router writes only when some edge is crowded, and none is at the top.
  The stage now deletes the report before global routing, and takes a
  missing report as zero crowded edges only when no gcell is over
  capacity. On the old folder a report of an earlier route stood in its
  place. The top's ``crowded_gcell_edges`` is now 0.
- The top's sign-off compares the committed bump feed points with
  ``build/tfu/power_sources.toml``, which ``make signoff`` did not build. A
  first try of this run failed that check and was stopped;
  ``make signoff`` now builds the file first.

``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=10`` then ran on a clean
clone of commit 349d23c, in 107 minutes. The four whole runs ended as in
run 19, with the same figures: ``tfu_bank`` OPEN with 27 checks passed,
``tfu`` OPEN with 29, ``tfu_bank_eco`` OPEN with 28 and ``tfu_eco`` OPEN
with 30, each on the outline goal or the ``levels`` item alone. The record
file did not change. Every own check, ECO check and bad-input case behaved
as required but one: the latency check found no log, because it reads the
Verilator bench runs, which nothing in ``make signoff`` ran on a new build
folder. The target ended ``signoff: failed: own-checks``. The latency check
now runs the Verilator benches first; run 21 repeats the whole target.

In both top configurations the mutant check passed with a note that its
survivors were not tried for equivalence: the kernel killed the proof
processes (13 GB each, several at once) for lack of memory. A survivor that
is not tried stays a survivor, so the kill ratio is the lower bound.

Excerpt in ``excerpts/020-release-signoff-latency.txt``.
