DRC draws on both final layouts, and the top's hold buffers
===========================================================

Sign-off checks an ASAP7 die for DRC on a sample. It cuts the die into a
grid of squares of about 10 um, 73 x 24 = 1,752 at the top and 18 x 9 = 162
in the bank, and runs the deck on a fifth of them or 36, whichever is more.
That is 351 at the top and 36 in the bank. The draw favours squares that
hold more signal wire, so every further ``--seed`` adds fewer new squares.
We ran further draws on the final layouts of both levels with ``--only drc``
and an ``--out`` folder of their own for each (``build/signoff/drc.top.sN``
and ``drc.bank.sN``). The top's draws are on its layout with the taps split
under the spine's blockages. Every bank draw read the same bank layout, and
every top draw the same top layout (one set of input hashes in each level's
reports).

The default draw is ``--seed 0``, and ``--seed 1`` is a draw of its own.
The window cuts of run 17, a whole run without ``--seed`` on the same top
layout, match the squares of seed 0 and not those of seed 1. The earlier
draws of run 12 and of ``--seed 2`` stood on older top layouts and are not
counted here. Seeds 0 and 1 also ran first on the top's layout before the
taps were split and passed, but the split rebuilt the top while seed 2 ran,
which was cut off, so every top draw below was run again on the rebuilt
layout.

Naming the windows
------------------

The report names no window. ``report.json`` gives counts and
``drc/violations.txt`` gives marker boxes. Every run keeps its cuts,
``drc/windowN.gds``, one for each square it checked. We named the squares
by recomputing each draw from the run's own wire dump
(``routing/shapes.tsv`` and ``layout/final.def`` in its folder) and held
every cut to its square. In every run, all gate shapes of a cut lie within
0.6 um of its square except at most two, which belong to the nearest tap
cell that sign-off adds to each cut. Held to the squares of another seed,
the same cuts leave up to 8,771 gate shapes outside. Seeds 0 to 2 at the
top and 0 to 4 in the bank came first, and the further seeds were picked
from the recomputed draws as those that add the most unchecked squares.

Results
-------

Every draw passed, with no judged marker. The stock markers are those in
rules that stock blocks break too, which sign-off counts and does not judge.

.. list-table:: Top draws
   :header-rows: 1
   :widths: 12 14 18 18 18 20

   * - seed
     - drc
     - judged markers
     - stock markers
     - new squares
     - squares checked
   * - 0
     - PASS
     - 0
     - 143,495
     - 351
     - 351
   * - 1
     - PASS
     - 0
     - 143,589
     - 162
     - 513
   * - 2
     - PASS
     - 0
     - 143,099
     - 113
     - 626
   * - 35
     - PASS
     - 0
     - 147,291
     - 102
     - 728
   * - 273
     - PASS
     - 0
     - 143,593
     - 91
     - 819
   * - 99
     - PASS
     - 0
     - 142,991
     - 78
     - 897
   * - 116
     - PASS
     - 0
     - 145,294
     - 71
     - 968

.. list-table:: Bank draws
   :header-rows: 1
   :widths: 12 14 18 18 18 20

   * - seed
     - drc
     - judged markers
     - stock markers
     - new squares
     - squares checked
   * - 0
     - PASS
     - 0
     - 19,385
     - 36
     - 36
   * - 1
     - PASS
     - 0
     - 18,469
     - 21
     - 57
   * - 2
     - PASS
     - 0
     - 19,419
     - 16
     - 73
   * - 3
     - PASS
     - 0
     - 20,306
     - 3
     - 76
   * - 4
     - PASS
     - 0
     - 19,782
     - 5
     - 81
   * - 182
     - PASS
     - 0
     - 16,523
     - 9
     - 90
   * - 45
     - PASS
     - 0
     - 16,887
     - 7
     - 97
   * - 76
     - PASS
     - 0
     - 17,394
     - 6
     - 103
   * - 52
     - PASS
     - 0
     - 18,292
     - 5
     - 108
   * - 41
     - PASS
     - 0
     - 16,536
     - 4
     - 112
   * - 142
     - PASS
     - 0
     - 16,296
     - 4
     - 116
   * - 71
     - PASS
     - 0
     - 17,192
     - 3
     - 119
   * - 165
     - PASS
     - 0
     - 18,491
     - 3
     - 122

At the top, 968 of the 1,752 squares were checked (55%) and 784 stay
unchecked. 728 of those lie over the partitions, where the top routes
almost nothing of its own (a median of 0 signal wire shapes of the top's
routing per unchecked square) and the layout below is the bank's. The other
56 lie in the channels between partitions, along the spine's edges and in
the die margin. A few cuts (up to 17 of 351 in a top draw and 2 of 36 in a
bank draw) hold no gate shape but the added tap's, and for those the square
rests on the recomputed draw alone.

In the bank, 40 of the 162 squares stay unchecked (75% checked). 17 of
them lie over the SRAMs, which have no layout at this level and are checked
as their LEF pins, and the other 23 hold little signal wire (a median of 42
wire shapes, against 10,051 in the checked squares). The maps of checked
squares of both levels are in ``excerpts/015-drc-draws.txt``.

Hold buffers at the top
-----------------------

The hold repair names its buffers ``hold<N>``, and the logs show it running
after the clock tree, after global routing and after detailed routing.
``scripts/hold_buffers.py`` reads the top's DEF and the cells' LEF
directions, walks from each hold buffer up through buffers to the cell or
port that drives its path and down to the pins that take it, and counts the
buffer once in the first class that matches: a pin of a ``u_bank``
partition, a top-level port, scan inputs alone, scan and data inputs
together, or else a path from cell to cell inside the spine. Its output is
in ``excerpts/015-hold-buffers.txt``. On a DEF without hold buffers
(``3_place.def``) it fails.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - after the clock tree (``4_cts``)
     - final (``6_final``)
     - endpoints, final
   * - partition ports at the column stops
     - 0
     - 1
     - 3
   * - spine-internal paths
     - 817
     - 1,929
     - 965
   * - chain hops
     - 5,363
     - 7,552
     - 5,582
   * - top-level ports
     - 1,903
     - 2,469
     - 749
   * - scan and data loads behind one buffer
     - 10
     - 14
     - 12
   * - total
     - 8,093
     - 11,965
     - --

The partitions' ports need almost none. One buffer sits on a
``return_data`` output of ``u_bank1``. The chain hops take 63%, and 5,814
of them end in the return ports' registers (``u_return_port0`` and
``u_return_port1``). No hop between two flops on one leaf net needed a
buffer. Of the 7,552, 6,119 join flops behind two different clock gates
under one column tap, 735 join a gated and an ungated flop, 516 cross from
one column tap to another and 182 join two leaf nets with no gate between
them. The top-level ports take 21%, 2,031 of them behind the L2 fill data
inputs, and the spine's own paths 16%.

What the clock would need. Every ``core_clk`` flop of the top sits 7 to
10 clock cells below its column tap, and the registers' clock arrives at
238 to 319 ps at FF against 148 to 180 ps at the partitions' pins. Each
gated tree is built below its gate on its own, before the taps' trees, and
balanced only within itself, so the registers behind each gate arrive at a
time of their own, and the 5% early and late derates
fall on every cell below the tap, since two flops of different gates share
only the trunk. To remove most of the buffers, the two ends of a hop must
see the same arrival through a shared path. That takes two changes
together. The leaf trees of a tap must be built to one latency that counts
each gate's own tree, so that gated and ungated registers meet. And the
banks' insertion delay must move into the shared trunk above the taps, as
run 7 proposed, so that the leaf trees shrink to a few cells and
reconvergence pessimism removal takes back the derates above them. The
shorter leaves would also narrow the gap that the port class fills, between
a port's launch at the mean clock arrival less 15 ps and the late registers.
Stitching each chain within one gate's registers would remove most chain
hops without touching the tree, but that is a change to the chains. The
clock was not rebuilt for this record.

Not checked
-----------

The unchecked windows above. The draws were recomputed by a one-off script
that is not in the repository, so the coverage figures and maps cannot be
rebuilt from it alone. The hold classes follow the netlist and not
the slack, so a buffer is counted by the path it sits on and not by how much
delay that path needed.
