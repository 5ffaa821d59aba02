Bank, first placement
=====================

The first full-size bank RTL was synthesized and placed on the planned
outline: 312 rows, 171.72 x 85.86 um, data SRAMs upright at the short ends
(way 0 MY, way 1 R0), tag and reuse SRAMs in the middle, every signal pin on
the south edge.

==========================  ===================
figure                      value
==========================  ===================
cells at synthesis          16,846 (5,877 flops)
placed cells                18,762 plus 1,503 taps
cell area                   3,559 um2
utilization                 46.4%
WNS / TNS at SS             +45.2 ps / 0
worst hold (estimated)      +16.5 ps
scan                        6 chains of 977 to 980
==========================  ===================

The three worst paths all sit in the RTL, not in the placement. The fill
buffer's read pointer into the miss entries' pending flags has 16 levels with
almost no wire. The B1 arbiter's selection from the demand queue head is next.
The B2 tag-to-data path, which the plan keeps in one cycle, had +49.8 ps: 240
ps of SRAM clock-to-output with the 10% derate, about 470 ps of compare and
parity logic and 63 ps of wire over some 70 um. That path is the one to watch
once the clock tree is real.

The utilization is short of the 54% target because the bank came out at
16,846 cells against the 26,000 planned, with 5,877 flops against about
6,000. The prefetch queue was then set to 24 entries, the top of its accepted
range. Nothing was added to fill the outline.

The floorplan check failed as it should on a copy of this DEF with one data
SRAM turned R90. Not checked in this run: the clock tree, hold at FF, and
detailed routing.
