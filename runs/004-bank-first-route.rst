Bank, first route and whole sign-off run
========================================

The bank was taken from placement through the clock tree, routing and GDS
on the RTL of that hour (17,464 cells at synthesis), and then given a whole
sign-off run.

The clock tree is built on LVT buffers with bounded skew. Each SRAM clock pin
hangs on a buffer of its own beside the leaf buffer of its nearest register,
which brought the tag SRAMs from 115 ps late back to the registers'
latency. Hold at FF is repaired in the same session as setup at SS.

=========================  ==========  ============  ======
figure                     clock tree  global route  routed
=========================  ==========  ============  ======
cells (no taps or fill)    22,713      22,713        23,317
cell area (um2)            3,905       3,905         3,956
utilization                48.8%       48.8%         49.2%
setup WNS at SS (ps)       +32.9       +14.0         +51.2
hold WNS at FF (ps)        +6.3        -0.3          +5.2
router DRC markers         --          --            0
=========================  ==========  ============  ======

The whole sign-off run (excerpt in ``excerpts/004-tfu_bank-signoff.txt``)
passed 23 checks, among them slack at every corner (+70.0 ps setup at SS,
+4.6 ps hold at FF), clocks (17 ps skew, 25 ps slew), routing, lvs,
equivalence, rtl, crossings, coverage and mutants. It failed five:

- ir: 0.699% on VDD and 0.805% on VSS against the partition's 0.6%, worst at
  the reuse and tag SRAMs on the north edge. The grid is reworked in
  ``005-bank-ir-drop.rst``.
- drc: 16 markers of M4.S.2 where the SRAMs' LEF pins had been drawn into the
  GDS 24 nm from their own supply strips. The SRAMs are now streamed as
  black boxes, as the kit's other blocks are, and a later decks-only run
  passed.
- structure: 32 return-data bits that are always 0 (bits 15:14 of each FP16
  channel), now listed with their reason.
- gatesim: an assertion in the top's demand credit counter fired from random
  start states before the reset had acted. The RTL's assertions now wait for
  the reset.
- record: no row yet in ``signoff.csv``.

Not judged in this run: the drc deck covered 36 of the die's 162 windows, and
the SRAMs are checked at their pins only. The SRAMs' timing and power come
from typical-only views, so slack near them and the drop are estimates.
