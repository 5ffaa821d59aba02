DRC draws of the ECO layouts, and the frozen top's last two seeds
==================================================================

The ECO added hold buffers and rerouted their nets at both levels, and its
layouts had had only the default DRC draw. This run gave them the seeds
that the frozen layouts had (``signoff run L.toml --only drc --seed N -j
4``, each into ``build/signoff/drc.L.sN``, up to four side by side on this
machine), finished the frozen top's seeds 99 and 116, and counted the
squares with ``make drc-windows-L``, which now also says what each
unchecked square holds. Every draw passed with no judged marker.

The build machine was new, so the whole runs' draws were gone: each
configuration's default draw was run again with ``--only drc`` into
``build/signoff/L``. The frozen layouts are those of runs 15 and 22: the
default draws gave the same stock marker counts (top 143,495, bank
19,385), as did seeds 99 and 116 at the top (142,991 and 145,294, as in
run 15). The bank's other seeds were not run again here: its squares come
from the map that run 22 printed (``DRC_EARLIER_L`` names that excerpt;
the script fails on a map whose squares differ from its count line), and
the default draw here adds no square to it. The top's seeds 1, 2, 35 and
273 were first taken from run 22's map in the same way, and then run again
here at the end: ``make drc-windows-tfu`` on this machine's seven draws
alone gave the same 968 squares and the same map, with run 15's stock
marker counts on every seed.

.. list-table::
   :header-rows: 1

   * - configuration
     - draws
     - squares checked
     - unchecked
   * - tfu_bank
     - 13 (seeds 0, 1 to 4, 182, 45, 76, 52, 41, 142, 71, 165; 12 of them
       from run 22's map)
     - 122 of 162 (75%)
     - 40
   * - tfu_bank_eco
     - 13, the same seeds
     - 120 of 162 (74%)
     - 42
   * - tfu
     - 7 (seeds 0, 1, 2, 35, 273, 99, 116), all on this machine
     - 968 of 1,752 (55%)
     - 784
   * - tfu_eco
     - 7, the same seeds
     - 967 of 1,752 (55%)
     - 785

At the frozen top, seeds 99 and 116 add 78 and 71 squares, so run 15's
968 now rests on the committed script. The ECO layouts' draws reach almost
the same squares; a draw follows the layout it samples.

What the unchecked squares hold
-------------------------------

``--describe`` places each square by its center: in a block, over an SRAM
or in the logic area; at the top, over a partition, in the spine between
the two partition rows, in a channel between two partitions of a row, or
in the margin outside them all. It then reads the layout's DEF for signal
wires (regular nets, every square a segment crosses) and for cells other
than fill, tap and decap. Supply straps and rails are in every square and
are not counted.

.. list-table::
   :header-rows: 1

   * - configuration
     - over a partition or SRAM
     - spine
     - channel
     - logic area
   * - tfu_bank
     - 17: 4 with signal wire, 1 with cells only, 12 supply and fill only
     - --
     - --
     - 23, all with signal wire
   * - tfu_bank_eco
     - 18: 5 with signal wire, 1 with cells only, 12 supply and fill only
     - --
     - --
     - 24, all with signal wire
   * - tfu
     - 728: 506 with no top-level signal wire, 145 with only M6 and M7
       wires passing over, 77 with lower wires at the partition's edge
     - 29: 27 with signal wire
     - 27: 14 with signal wire
     - --
   * - tfu_eco
     - 727: 505, 145 and 77 as above
     - 31: 29 with signal wire
     - 27: 14 with signal wire
     - --

No unchecked square lies in the top's margin. Over a partition, what lies
below the top's own wires and straps is the bank's layout, of which the
bank's draws checked 75% of the squares; those squares are not mapped to
the top's here. The ECO's cells are found as those that the frozen DEF
lacks: 577 in the bank, in 64 squares, of which 1 cell lies in 1
unchecked square; 731 at the top, in 154 squares, of which 2 cells lie in
2 unchecked squares. These counts equal the cells that the ECO reported
adding (run 18). The rerouted wires of the ECO's nets were not traced.

The maps, the counts by kind and the list of unchecked squares outside the
partitions are in ``excerpts/024-drc-eco-squares.txt``. The top's draws
took 50 to 75 minutes each at 3 or 4 jobs, the bank's 7 to 9 at 3.

Not checked: the squares above. Not run on this machine: the frozen
bank's draws but the default, which stand on run 22's map.
