Top, second whole sign-off run
==============================

The three faults of run 8 were mended before this run. The clock trunk's
buffers now carry a ``_buf`` suffix, so the layout netlist reads and the
trunk nets get their parasitics. The partition merge of the GDS copies the
bank's cell with its whole hierarchy and puts every copy where the DEF puts
its corner, so the mirrored south row is no longer 85.86 um low. Flat
timing had found the demand, predictor and scan inputs up to 6.6 ps short of
hold at FF, so the top's hold repair at those inputs now counts from a
launch 15 ps early.

The run took 33 minutes and ended SIGNOFF FAIL with 20 checks passed
(excerpt in ``excerpts/009-tfu-signoff.txt``). Setup is +26.8 ps at SS and
hold +0.6 ps at FF. Equivalence, the gate-level runs, power and parasitics
now pass, and only their stale pending rows failed them.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - finding
     - what followed
   * - structure
     - 28 unread AHB inputs and a constant ``ahb_hresp``; the bank's constant
       FP16 bits are no finding at this level
     - listed with their reasons, the FP16 entry removed
   * - crossings
     - 714 crossings without an entry
     - one entry per scheme, with reasons
   * - rtl
     - 118 registers of the event counters differ from the RTL one by one
     - listed as rebuilt by synthesis; the equivalence check proves the
       netlists equal to the RTL with registers free
   * - ir
     - 3.53% on VDD and 3.45% on VSS against 2.4%, worst at the banks
     - M9 quarter straps from 1.6 to 4 um, M8 over the banks twice as dense
   * - drc
     - 623 M6.W.2 and 2,401 M7.W.2 markers (0.64 um pad limit) on the grid's
       via stacks
     - stack arrays held to four cuts across M6 and M7
   * - lvs
     - 1,761 n-wells reach no tap, all inside the bank copies
     - a tool row: the bank alone passes wells (run 6), its cell in the top's
       GDS is drawn exactly as in its library, and the check does not count
       the bank's own taps at the top

The wider straps put 732 taps of the spine under the placement blockage
beside the straps. Taken out, they left 2,105 cells up to 47.5 um from a tap
(the placement check allows 30), so they now move to the blockage's west
edge. The first global route after that missed setup by 39 ps on one net of
the demand bus to column 3, which came back from the hold repair on a long
INVx1. A second setup round on the rerouted nets mended it: the routed top
then had +18.9 ps setup at SS and +8.2 ps hold at FF in the flow's own
timing, and flat timing of the whole hierarchy passed with +33.0 ps setup
(func SS) and +4.6 ps hold (func FF).
