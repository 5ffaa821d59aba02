Bochnia-TFU releases
====================

Each release is built by ``make signoff`` from a clean checkout of its
commit, and ``runs/`` holds the record of each run named here. The
README gives the figures of the current release.

Release 1.0
-----------

Release 1.0 is the frozen design and its ECO for the late kit update, with
hand-off views of both under ``build/handoff/frozen/`` and
``build/handoff/eco/`` (``doc/integration.rst``). The ECO is a script on the
frozen routed databases (``eco/``): the update bans no cell that the frozen
design uses, and the extra wire capacitance cost 2 to 3 ps of setup, so the
ECO added only hold buffers to the flow's 5 ps margin and rerouted their nets
(run 18). It moved no macro, pin or outline and no existing cell.

Release 1.0.1 changes no netlist. It adds the bench's reopen cases, which
start the aliasing run: in eight drains, four by a hash change and four by
COMMAND.invalidate alone, demands and records for tiles that every bank
holds are offered at the closed ports, so that each port takes one in the
first cycle after the reopening and in every cycle it accepts while the
banks sweep. L2 gives new texels from the write on, and every return must
carry them, every case tile must miss exactly once, and HITS, MISSES and
PREFETCHES must follow. The first demand of each port goes to the north and
south bank of one column, so that every bank, the farthest column's too,
gets one in its first cycle. ``make sim-faults`` runs the aliasing run on
two bad RTL copies (``tests/faults/*.patch``): a bank whose arbiter takes a
demand ahead of the sweep, and an invalidate that reaches column 0 four
cycles late; the reopen cases catch both (run 23). The header comment of
``rtl/tfu_config.sv`` now says what the RTL does, with both levels'
synthesized netlists byte for byte those of the release. The ECO layouts
had the frozen layouts' further DRC draws, and ``make drc-windows-L`` says
what each unchecked square holds (run 24). The equivalence steps' make
targets are named after the step (``tfu_bank-equivalence``,
``tfu-equivalence``). No whole sign-off run was made for 1.0.1; its
function groups ran on commit 26f52c9 (run 23), and ``.ci/run`` on a
clean clone of commit 62ec885 with an empty HOME passed 6 of 6 steps.

Release 1.1
-----------

Release 1.1 changes no RTL and no testbench. It rebuilds the clock
structure, the scan order and the hold repair of both levels, because
release 1.0 spent about 39,300 of its 235,973 cells on hold buffers
(``doc/plan.rst``, "Clocking" and "Scan and clock gating"; run 25):

- At the top, each column point now drives only its two partitions' clock
  pins, and the column's registers hang on a register tap behind a short
  chain of trunk buffers, so the top's registers meet the banks' mean clock
  within about 8 ps and share the trunk down to a few leaf levels.
- The trunk keeps a double-spacing rule that the router honours. The
  double-width rule of release 1.0 was written as a bare taper.
- Scan chains walk one clock gate's flops, or one tap's ungated flops, at a
  time, which took the top's chain-hop hold buffers from 7,552 to 141.
- Hold repair pads only the ends under its margin, and the extra hold margin
  at the top's core inputs (10 ps, from 15) is derived from flat timing.
  The bank's routed repair takes its inputs 3 ps early, because sign-off
  picks its own reference register for the port budgets.
- ``make bank-input-arrival`` measures, in flat timing at SS and FF, how
  early data reaches each bank's inputs against the bank's mean clock, and
  fails below the bank's minimum input delay (at least 13.1 ps on the
  release layout, so the minimum of 0 stays).
- The ECO routes from M2 up. With M1 allowed, its router left thousands of
  M1 spacing faults at clock pins it had not touched.

The design review of the new clock structure is DR23 to DR29 in
``doc/design_review.rst``. A first whole run on commit 663c9da (run 26)
passed everything but the ECO top's ``frozen`` item, which the sign-off
command cannot run when the ECO leaves the layout unchanged; that item is
now a ``tool:`` row in ``signoff/pending``, and its stand-ins are ``make
eco-frozen-check`` and a byte compare of the two DEFs.

Release 1.2
-----------

Release 1.2 adds the derivative. Its data SRAM wrapper
(``rtl/split/tfu_data_ram.sv``) holds two ``fakeram_256x64``, ``u_low`` with
bits 63:0 and ``u_high`` with bits 127:64, which always share their clock,
enable, write and address. Its bank puts all seven SRAMs against the core's
north edge, the two halves of the same bits of both ways facing each other
across a 10.8 um channel at each end, so the whole south edge takes pins
(``doc/plan.rst``, "Derivative with split data SRAMs"). Its review is DR30
to DR36 in ``doc/design_review.rst``. The specification's configuration
stays the one that the requirements name, and it keeps its listed outline
miss.

The derivative's build shares every release script, with its settings in
``flow/tfu_bank_split/`` and ``flow/tfu_split/`` and its targets in
``tools/split.mk``. Its top needed two changes of the grid, each a setting
that leaves release 1.1's grid as it was: M9 end pairs that close up so
that the M5 mesh finds its offset at the narrower column pitch, and twin
M9 straps over the partitions, under the same bump pads, which took the
top's VSS drop from 2.67% to 2.21% (run 28).

Release 1.2 also mends three faults of the register block, in both
configurations:

- A STATUS read whose address phase was the data phase of a write to CTRL,
  HIT_REUSE, SURFACE or COMMAND read busy 0, because the read data did not
  count the write completing in that cycle. A pipelined master polling for
  the end of an invalidate could then go on at once.
- A read of the unmapped 0x3C was decoded as a counter read, so it set or
  cleared STATUS.zero_read and took a snapshot's wait states.
- A counter read in the first ``fabric_clk`` cycle after a fabric reset
  returned 0, because the one-stage reset synchronizer still held the block
  in reset at the edge that sampled its address phase. The register block
  now takes ``fabric_rst_n`` as a synchronous reset, and the constraints
  time its release as a ``fabric_clk`` input with the AHB-Lite budget of
  1.25 ns, in place of the asynchronous bound.

The tops' crossing waiver of the return bus now lists only the 32 bits that
are constant in the bank. Both tops were laid out again, and the release
configuration's top needed one routed ECO move for setup at the request
gate (run 29). The routed ECO's earlier reroutes, of ``_29688_`` in release
1.1's top and of ``_16798_`` in the derivative's, are settings of commit
b6bfccd and have no counterpart in the new layouts.

Figures of releases 1.0 and 1.1
-------------------------------

Release 1.0 is run 21 on commit 63bcfa1, release 1.1 is run 26 on commit
bd77bea, both ``make signoff`` from a clean checkout, unless a cell names
another run. Release 1.2 replaced both tops' layouts, so these figures
describe layouts that the project no longer builds. The frozen design is measured on the installed kit, the ECO on
the updated kit (SLVT flops, latches and clock gates and every cell of xp33
drive or less banned, M1 to M5 wire capacitance 1.1 times the kit's). "est."
marks a figure that rests on the SRAMs' typical-only views. The top is timed
with the banks by their timing views, and flat timing times every bank
copy's routed netlist and parasitics under the top. The static drops are
computed with each SRAM's own Liberty power plus 6 mW (data SRAM) or 1 mW
(tag and reuse SRAMs) from the limits' power table, which is more than the
specification's figures.

.. list-table::
   :header-rows: 1
   :widths: 18 16 23 23 20

   * - target
     - required
     - release 1.0, frozen; ECO
     - release 1.1, frozen; ECO
     - check
   * - core clock, setup
     - 0.937 ns at SS, OCV 5%
     - bank +50.8 (est.), top +39.0, flat +45.7 ps; ECO +47.7, +36.4,
       +42.0 ps
     - bank +42.0 (est.), top +44.7, flat +35.8 ps; ECO +38.7, +43.2,
       +24.0 ps
     - slack, ``make flat-timing``, ``make eco-checks``
   * - hold
     - at SS and FF
     - bank +4.5, top +7.1, flat +4.6 ps; ECO +7.3, +10.0, +7.5 ps
     - bank +4.4, top +5.9, flat +0.9 ps; ECO +3.6, +5.9, +5.2 ps
     - as above
   * - hold buffers
     - top at most 3,000, bank at most 850
     - top 11,965, bank 3,422 (run 15); ECO 731 and 577 more
     - top 2,223, bank 824; ECO none and 1 more
     - ``scripts/hold_buffers.py``, run 25
   * - placed cells
     - below release 1.0; about 224,000 placed, 40 SRAMs
     - bank 22,932, top 52,517, 235,973 in all; ECO 23,509, 53,248,
       241,320
     - bank 20,325, top 43,221, 205,821 in all; ECO 20,326, 43,221,
       205,829
     - placement
   * - power at the workload
     - below release 1.0
     - 298.6 mW; ECO 299.4 mW
     - 297.9 mW; ECO 298.7 mW
     - power
   * - port budgets, both modes
     - per interface, ``doc/integration.rst``
     - met at SS and FF
     - met at SS, TT and FF
     - slack, sdc
   * - port-register skew
     - at most 46.9 ps from the mean (core)
     - met
     - bank 13.6 ps, top 28.9 ps; ECO 14.2, 28.9 ps
     - clocks
   * - banned cells
     - none in the ECO
     - none (0 of every class)
     - none (0 of every class)
     - ``make eco-checks``
   * - macros, pins, outline
     - unchanged by the ECO
     - 0 differences at both levels, abstracts equal
     - 0 differences at both levels, abstracts equal; the top's ECO DEF is
       the frozen DEF byte for byte
     - frozen (bank), ``make eco-checks``
   * - hit latency
     - at most 11 cycles without contention
     - 9 cycles
     - 9 cycles (RTL unchanged)
     - goals, ``make latency-check``
   * - throughput, panning workload
     - at least 1.5 quads per cycle
     - 1.875
     - 1.875 (RTL unchanged)
     - goals
   * - SLVT share per level
     - at most 32%
     - bank 1.7%, top 11.3%; ECO 1.6%, 11.1%
     - bank 0.5%, top 6.6%; ECO 0.5%, 6.6%
     - ``make vt-share``, ``make eco-checks``
   * - partition outline
     - 2:1, at most 13,350 um2
     - 171.72 x 85.86 um, 14,744 um2, open
     - the same, open
     - goals
   * - channels between partitions
     - at most 12 um
     - 10.15 um
     - 10.15 um
     - ``make tfu-check``
   * - routing layers
     - partition M1-M5, top M1-M7, M8-M9 supply
     - bank signals M1-M5; top signals M2-M7, supply up to M9
     - the same
     - routing, ``make tfu-check``
   * - static IR drop
     - 0.6% partition, 2.4% top, 3% in all
     - bank 0.35% VDD, 0.38% VSS (est.); top 2.28%, 2.16%; ECO the same
       (top 2.28%, 2.16%)
     - bank 0.35%, 0.38% (est.); top 2.28%, 2.16%; ECO bank the same,
       top 2.28%, 2.16%
     - ir
   * - process monitor keep-out
     - no cell within 5 um, no signal below M5
     - held, M1-M4 blocked over the site
     - held
     - ``make tfu-check``
   * - scan
     - every chain shifts, at most 1,500 flops
     - bank 6 chains of 977-980; top 59 chains, the longest 1,206
     - the same lengths, chains ordered by clock gate; every chain shifts
       at both kits
     - ``make scan-shift``, ``make eco-checks``
   * - control outputs after reset
     - never unknown
     - none unknown in the routed netlists
     - none unknown in the routed and ECO netlists
     - ``make sim-xcheck``
   * - coverage
     - 90% of lines and branches
     - bank 100% and 100%; top 99.7% and 99.2%
     - the same (RTL and testbench unchanged)
     - coverage
   * - DRC
     - clean
     - clean on every draw: bank 75% of squares (run 22), ECO bank 74%,
       top 55% at both kits (run 24)
     - clean on every draw: bank 74% (120 of 162 squares, whole run and
       12 seeds), ECO bank 73% (119) (run 26); top 55% at both kits (958
       of 1,752, whole run and 6 seeds, run 27)
     - drc, ``make drc-windows-L`` (runs 26, 27)

