DRC squares of the frozen layouts, named by a committed script
=================================================================

Run 15 counted the squares that its DRC draws had checked with a one-off
script that is not in the repository. ``scripts/drc_windows.py`` now does
it from the runs' own files. Sign-off keeps every checked cut as
``drc/windowN.gds``; a cut holds every shape that touches its 10 um square
and a 0.6 um halo, whole, plus one tap cell. The script takes the grid from
the run's layout (73 x 24 squares at the top, 18 x 9 in the bank, as the
reports count), and puts each cut on the square that leaves the fewest of
its shapes outside the halo, ties going to the square that holds the most
gate centers. It fails when more than the tap's two gate shapes, or more
than 1% of all shapes, fall outside the chosen square, when two cuts of one
run land on one square, and when a run's cut count differs from its report.
``make drc-windows-fault`` doubles one cut of the bank's whole run, and the
script fails on it as it must.

The draws are ``make drc-draws-LEVEL`` (``signoff run --only drc --seed N``,
each into ``build/signoff/drc.LEVEL.sN``), and the counts
``make drc-windows-LEVEL``, which also reads the whole run's default draw
(seed 0, run 21); the top's count ran with ``DRC_SEEDS_tfu="1 2 273 35"``,
the seeds that finished. All ran on the layouts of run 21, which give the same
stock marker counts on every seed as run 15 did (bank seed 1: 18,469; top
seed 0: 143,495), and every draw passed with no judged marker.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - squares checked
     - unchecked
     - of those over a macro or partition
   * - tfu_bank
     - 13 (seeds 0 to 4, 182, 45, 76, 52, 41, 142, 71, 165)
     - 122 of 162 (75%)
     - 40
     - 17
   * - tfu
     - 5 (seeds 0, 1, 2, 273, 35)
     - 819 of 1,752 (47%)
     - 933
     - 859

The bank's figures and its map equal those of run 15. At the top the
first draws add the same squares as in run 15 (351, then 162 and 113), and
the five seeds together reach run 15's 819. Its seeds 99 and 116 were
started again but stopped unfinished for lack of time, so this count stays
below run 15's 968 (55%), which rests on the script that was not kept. Of the cuts,
58 (5 in the bank, 53 at the top) hold no gate shape but their tap's (over an SRAM in the bank;
in the top's channels and margin), and the script lists each of them with
the square it chose by its other shapes; for those the square rests on wire
and via shapes alone. The maps are in ``excerpts/022-drc-squares.txt``
('#' checked, 'o' unchecked over a macro or partition, '.' unchecked
elsewhere, north at the top).

Not checked: the unchecked squares above, and every draw beyond the default
on the ECO layouts.
