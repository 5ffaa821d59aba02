DRC draws of release 1.1's top layouts
=======================================

Run 26 gave the top's release 1.1 layouts only the whole run's DRC draw.
This run drew them with the further seeds of release 1.0.1 (1, 2, 35, 273,
99 and 116), frozen and ECO, on the release run's own build of commit
bd77bea (``make drc-draws-tfu`` and ``make drc-draws-tfu_eco``, three
streams side by side at ``DRC_CORES=5``), and counted the squares with
``make drc-windows-tfu`` and ``make drc-windows-tfu_eco`` over those draws
and run 26's whole-run draws. Every draw passed with no judged marker. The
sign-off command was version 1.6d.

.. list-table::
   :header-rows: 1

   * - configuration
     - draws
     - squares checked
     - unchecked
     - release 1.0.1 (run 24)
   * - tfu
     - 7 (seeds 0, 1, 2, 35, 273, 99, 116)
     - 958 of 1,752 (55%)
     - 794
     - 968
   * - tfu_eco
     - 7, the same seeds
     - 958 of 1,752 (55%)
     - 794
     - 967

The seeds add 161, 110, 98, 91, 75 and 72 squares to the whole run's 351.
The ECO left the top's DEF unchanged, so both kits' draws cut the same
windows and their maps are equal line for line; only the stock marker
counts differ a little (146,635 and 146,663 in the whole run's draw;
the cause was not traced). Ten fewer squares than in release 1.0.1:
a draw follows the layout it samples, and this is a new layout.

What the unchecked squares hold
-------------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - over a partition
     - spine
     - channel
   * - tfu, tfu_eco
     - 733: 498 with no top-level signal wire, 164 with only M6 and M7
       wires passing over, 71 with lower wires at the partition's edge
     - 32: 29 with signal wire
     - 29: 16 with signal wire
   * - release 1.0.1, tfu
     - 728: 506, 145 and 77 as above
     - 29: 27 with signal wire
     - 27: 14 with signal wire

No unchecked square lies in the top's margin. The ECO added no cell at the
top, so none lies in an unchecked square.

A failed draw that passed
-------------------------

The first pass filled the build disk: seeds 273 (frozen) and 2 and 116
(ECO) stopped while cutting their windows (``No space left on device``).
The first was caught, but the other two printed ``ERROR drc`` and their
make targets still ended 0, because the recipe's status was that of the
``grep`` after the pipe. The recipe now keeps each draw's output in
``build/signoff/drc.L.sN.log`` and fails a seed unless the command exits 0
and prints a passing drc line (commit 3e95146). ``make drc-draws-fault``
feeds it a stand-in command that prints ``ERROR drc`` and exits 0: the old
recipe passed it, the new one fails with ``failed seeds: 1``. It is part of
``make own-faults``. Old build folders were removed and the three seeds
were drawn again into emptied folders.

The frozen check, tried again
-----------------------------

The ECO top's ``frozen`` item was run again with version 1.6d (``--only
frozen``): it stops as in run 26 with ``frozen.start is the final layout
itself``. A start given as the frozen ``.odb`` can't serve either: the
command's database reader stops on the flow's newer schema (0.139 against
0.129). The ``tool:`` row in ``signoff/pending`` says so.

The per-draw figures, the map, the counts by kind, the unchecked squares
outside the partitions and the failed first pass are in
``excerpts/027-drc-top-squares.txt``. A top draw took 41 to 46 minutes at
5 jobs.

Not checked: the 794 squares above, at either kit. Over a partition, what
lies below the top's own wires and straps is the bank's layout, whose
draws checked 74% of its squares (run 26); those squares are not mapped to
the top's here.
