Bochnia-TFU design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it (the bank's hazards, resets and mode changes, areas and wire
counts against the floorplan, timing budgets across the spine, the power
grid) and reported only faults they could show with a failing case. The plan
was then fixed, and "Bochnia-TFU design plan" holds the fixes. DR18 to DR22
came from a second reading of the fixed plan. DR30 onwards came from a
review of the derivative with each data way in two 256x64 SRAMs, given the
requirements and the plan with its section on the derivative.

The last column names where each case is tested. The messages model and the
pipeline model are described in "Bochnia-TFU protocol models", and the
testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - DR1
     - Way 0 of a set is filling tile P for a prefetch and way 1 is pinned. A
       demand miss to tile C takes way 0 as its victim, two fills land in one
       way, and a later hit returns the wrong texels.
     - serious
     - A way whose tile is filling is never a victim.
     - pipeline model, ``hazards`` (two misses to one set with the first
       fill held back by L2)
   * - DR2
     - Bookkeeping ranked below replays, and waiters woke on the last data
       word. A replay wins B1 right after the last word, reads "filling"
       because the valid mark is not written yet, and waits again. With two
       or three waiters the valid mark never gets B1 (livelock).
     - serious
     - Bookkeeping comes first in B1, waiters wake when the valid mark has
       passed B2, and the filling mark is written before the first fill word.
     - pipeline model, ``hazards`` (four demands waiting on one fill)
   * - DR3
     - Demands to A, X and B of one set sit in B3, B2 and B1. X misses with
       both ways pinned and waits, but no fill ever wakes it, so its quad and
       its credit are lost.
     - serious
     - A replay entry records its cause. A miss without a victim wakes when a
       demand to its set leaves B3 or a valid mark is written in its set.
     - pipeline model, ``hazards`` (that three-demand case)
   * - DR4
     - A beat is two words and the SRAM writes one a cycle, so 16 back-to-back
       beats to one way need 32 cycles with nothing to stop L2.
       ``l2_fill_ready`` cannot depend on the beat's ID in the same cycle.
     - serious
     - A four-beat fill buffer per bank, fill credits at the east edge and a
       two-entry skid with a registered ready.
     - messages model, ``hazards`` (every outstanding tile of one bank and way
       returned back to back, data checked, no beat lost)
   * - DR5
     - A core reset in mid-traffic frees miss {1,4} of tile T, a new miss for
       U takes {1,4}, and T's late beats are written as U.
     - serious
     - A core reset cancels every transaction on the demand, return and L2
       ports, whose partners share the reset and drop outstanding work. A
       beat with no live miss entry is dropped. The messages model then showed
       that a stray beat is safe only until the ports reopen, which the
       integration notes now require of L2.
     - messages model, ``core_reset`` (misses outstanding, a stray beat for a
       freed ID)
   * - DR6
     - The kit's SRAM models OR a write into the old word and the 64x28 model
       is an empty stub, so the first fill of an unknown word stores X.
     - serious
     - Our own models of all three macros, in which a write replaces the word.
     - every testbench run that fills, and gate-level runs with the same
       models
   * - DR7
     - With the set in ``tile[5:0]`` and the bank from ``tile[2:0] ^
       tile[13:11]``, tiles 0x000 and 0x040 share bank, set and tag, so the
       second hits on the first's texels. Another layout used 8 of 64 sets.
     - serious
     - Bank from ``tile[2:0]`` XOR a fold of tag bits, set ``tile[8:3]``,
       tag ``tile[33:9]``, and a hash change only on a drained unit with every
       bank invalidated.
     - ``aliasing`` (every hash with aliasing pairs), pipeline model
   * - DR8
     - The upright 84 um data SRAM makes a 172 x 86 um core, which needs 0.19
       um2 per cell to reach 54%, and an estimate of the flops gave 43.7%.
     - serious
     - The core is 312 rows (84.24 um) high with the SRAMs flush, about
       170 x 85 um, which needs about 4,600 um2 of cells against about 4,100
       expected plus growth in layout. Turning the SRAMs by 90 degrees was
       refused, because a FinFET macro must keep the rows' orientation. A
       shortfall is listed with its cause, never filled with logic.
     - floorplan check on the routed partition, area at first synthesis
   * - DR9
     - A 45 um spine has 1,640 M4 and M6 tracks for about 1,374 wires west of
       column 1 (84%) and 996 at the keep-out (75%), before via stacks.
     - serious
     - The spine starts at 60 um (63% and 53%) and is set at the first global
       route.
     - top's global-route congestion report and layout picture
   * - DR10
     - A return hold from the west edge to column 3's stop and back takes 885
       to 1,090 ps against 874, and ``return_ready`` to that stop 544 to 647
       ps against 534. The fill grant to bank 0 has the same shape.
     - serious
     - A small buffer per column at the west edge and per bank at the east
       edge, used only against registered credits. Nothing crosses the spine
       and returns in one cycle.
     - placed timing at SS of both levels, ``backpressure``
   * - DR11
     - Where two partitions' data SRAMs face each other the density is about
       3.1 W/mm2, which scales to about 2.5% of drop at the top alone,
       against a 2% share.
     - serious
     - The split is 0.6% partition and 2.4% top, and bumps are modelled by
       their pad footprint. M8 could not be widened past its 2.0 um limit, so
       the layout has 4 um M9 straps everywhere, M8 twice as dense over the
       partitions and an M5 mesh in the spine. Measured: 2.28% at the top and
       0.38% in the bank at worst (runs 5 and 10).
     - sign-off's ir at both levels
   * - DR12
     - A prefetch evicts a tile whose demand still waits in the demand queue.
     - minor
     - The pin compare covers the demand queue too.
     - pipeline model, ``hazards``, ``races`` (queue pins, held to the replay
       count)
   * - DR13
     - A synchronous reset does not reach flops behind a closed clock gate, so
       a stale replay entry survives a core reset.
     - minor
     - The clock-gate wrapper ORs its enable with its domain's reset.
     - ``resets`` (from a random start state)
   * - DR14
     - After one domain's reset the two copies of the configuration disagree,
       and a counter read stalls while the core is in reset.
     - minor
     - The core asks for a full transfer when it leaves reset, the fabric
       sends its reset values after its own, and counter reads return 0 at
       once with ``STATUS.zero_read`` while the core is in reset.
     - ``core_reset``, ``fabric_reset``
   * - DR15
     - The single-port reuse-distance SRAM has no slot for updates on a hit.
     - minor
     - Hit updates take idle B1 slots and may be dropped. Allocation updates
       never are.
     - ``workload`` throughput figure, pipeline model
   * - DR16
     - With either return port open to any quad, equal tags from the two
       demand ports cannot be told apart.
     - minor
     - A quad returns on its own demand port's return port.
     - ``backpressure`` (equal tags on both ports)
   * - DR17
     - A prefetch held at a stop while demands flow sits outside any credit
       loop.
     - minor
     - The stop-to-bank link carries a prefetch slot beside the two demand
       slots, and demand wins in the bank's arbiter.
     - ``backpressure`` (predictor saturated under full demand load)
   * - DR18
     - A fabric reset alone, or a hash change under live traffic, completes a
       fill under the new hash while a demand hits another tile's data.
     - serious
     - The core applies a changed hash itself. It closes the demand and
       predictor ports, waits until drained, invalidates every tag, switches
       and reopens.
     - ``aliasing`` (hash change under traffic, fabric reset during a fill
       under a non-default hash), ``fabric_reset``
   * - DR19
     - Cached tiles stay valid after the eye buffer is redrawn at the same
       addresses, so old texels return.
     - serious
     - ``COMMAND.invalidate`` drains and invalidates, ``STATUS.busy`` shows
       when it is done, and the integration notes require it before a
       rewritten buffer is read.
     - ``aliasing`` (invalidate after the memory is rewritten)
   * - DR20
     - After a core reset a demand meets old tag contents, such as a filling
       mark of a cancelled fill or random contents after power-up.
     - serious
     - The ports stay closed until the configuration has arrived and every
       bank has swept its tags invalid.
     - ``core_reset``, ``resets`` (from a random start state)
   * - DR21
     - A demand miss that finds all eight miss entries busy has no wake-up.
     - serious
     - It becomes eligible again whenever an entry is free, tested as a level.
     - pipeline model, ``hazards`` (eight prefetch misses, then a demand miss
       to another set)
   * - DR22
     - Continuous hits on both ways of a set keep a demand miss to that set
       out without bound.
     - serious
     - Once the miss is refused a victim, new demands to its set are held out
       of B1 and demand-queue pins no longer count for it. Pins in B1 to B3
       and the replay queue still do. The pipeline model then showed that a
       miss refused only by demand-queue pins got no wake-up, so such a miss
       is eligible again at once.
     - pipeline model, ``hazards`` (hits on both ways from one port while the
       other misses, bounded at 2,000 cycles), ``races`` (the same with one to
       four demands already waiting for a fill)

Release 1.1 clock structure
---------------------------

The clock structure and scan order of release 1.1 ("Clocking" and "Scan and
clock gating" in the plan) were reviewed against the requirements once the
first layout with them had been routed, so the cases below come from that
layout's reports. DR23 to DR29 are the faults and weaknesses found, each
with its fix or the reason there is none.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - DR23
     - The trunk's double-width rule is not built. The router writes every
       trunk segment as a taper at the least width and without the rule's
       spacing (1,189 um of trunk, DRT-9973), so the trunk runs unshielded,
       as it did in release 1.0.
     - fault
     - The rule is double spacing at the least width, which the router
       keeps: about 70 um of taper remain, at pins, and on the release
       layout no trunk net leaves M6 and M7 (DRT-9860 is gone).
     - route log of run 26
   * - DR24
     - The plan said an SRAM clocked before the flops costs hold at its
       inputs. It is the other way round: the data SRAMs are among the
       bank's latest sinks, and their write data inputs hold the bank's
       worst hold path (+0.9 ps at FF).
     - fault
     - The plan states the trade-off and names the data SRAMs' inputs as
       the bank's binding hold case. The tag-to-data estimate holds, because
       the data SRAM is clocked after the tag SRAM.
     - bank clock report, run 25
   * - DR25
     - The bank's insertion delay was quoted as 90 to 135 ps (the view
       gives 102 to 147 ps), and the 15 ps extra hold margin at the core
       inputs rested on it and on run 8's figure, not on the new tree.
     - weakness
     - The margin is taken from flat timing of the new tree: with 0 ps
       and with 5 ps, flat timing missed hold at the demand inputs by 2.5
       and 2.0 ps at FF. At 10 ps it holds, by 0.6 ps at a predictor
       input on that layout. On the release layout the flat mean is 7 ps
       before the top's own at FF.
     - flat timing, run 26
   * - DR26
     - ``scan_en`` is held at 0 in the functional mode and at 1 in shift,
       so no mode times the enable's tree into 12,145 scan flops and the
       clock gates, nor the capture cycle.
     - weakness
     - Open. Leaving ``scan_en`` free in the shift constraints timed it
       into the fabric clock's registers across clocks (-2.16 ns) and
       showed a 41 ps hold miss into the predictor at SS, because the top
       repairs no hold from ``scan_en``. It needs an exception for the
       fabric clock and its own hold repair first.
     - flat timing with ``scan_en`` free (run 26 record)
   * - DR27
     - The bank's input hold budget was measured at FF only, and the
       measurement could not fail.
     - weakness
     - ``make bank-input-arrival`` runs at SS and FF and fails where data
       reaches a bank input earlier after the bank's mean clock than its
       minimum input delay. It is one of the own checks, and a 20 ps
       minimum fails it.
     - own checks, run 26
   * - DR28
     - The plan said only the synchronizers' first stages are off the scan
       chains. The reset synchronizers' flops are off too (9 of 12,154
       flops are not scan flops).
     - weakness
     - The plan lists them with the reason.
     - scan check of the floorplan
   * - DR29
     - The release 1.0 derate figure did not follow: 5% early and late on
       about 280 ps gives 28 ps, not 23 ps.
     - weakness
     - Corrected.
     - --
   * - DR30
     - The derivative is not the hand-off that the requirements describe:
       it has 56 SRAMs, not 40, and it is built on the updated kit alone,
       so it has no frozen database on the installed kit and no ECO. The
       specification's configuration keeps its outline miss.
     - serious
     - The derivative is a second configuration beside release 1.1, which
       stays buildable with its figures and its listed miss. Every document
       that gives the derivative's figures says that it has 56 SRAMs and is
       built on the updated kit, and its views are handed over in a folder
       of their own. Accepting its SRAM list is the customer's decision.
     - README, ``doc/integration.rst``
   * - DR31
     - The way's address, enable and write were planned to run along the
       north edge to the halves. Every SRAM blocks M1 to M4 and M5 is
       vertical, so they must pass under the halves: about 127 and 137 um
       a branch, not 52 and 62 um, on the path from the tag compare to the
       data launch.
     - weakness
     - The plan gives the real route. The orientation stays, because
       turning the halves would move their read pins away from the return
       buffer, and the path is measured in the routed bank.
     - routed bank, run 28
   * - DR32
     - The plan said the bank's SRAM power is unchanged. The limits add
       their figures to each instance's own Liberty power, about 3 mW for
       every kit SRAM, so seven SRAMs draw about 36 mW against 30 mW, on
       13% less area, and the top's 2.4% share is at risk.
     - weakness
     - The plan gives the 36 mW and measures the top's drop on the first
       routed top, with denser M8 over the banks as the first remedy.
     - ir of ``tfu_split``, run 28
   * - DR33
     - No simulation model for ``fakeram_256x64`` was planned, and the
       kit's own model ORs a write into the old word, so a fill over a
       victim would return mixed texels.
     - serious
     - ``designs/models/fakeram_256x64.v``, in which a write replaces the
       word, named in both derivative configurations.
     - bench runs of ``tfu_bank_split`` and ``tfu_split``
   * - DR34
     - A channel was said to hold 256 read data pins (128 a half). The
       half has 64.
     - weakness
     - Corrected to 128 a channel.
     - --
   * - DR35
     - One row was said to move utilization by about 0.2 points. On a 2:1
       die a row also adds ten sites, so the step is 0.37 points.
     - weakness
     - Corrected, with the ceiling of about 3,920 um2 of cells that the
       outline goal leaves at 54%.
     - floorplan check of the routed bank
   * - DR36
     - The plan named every SRAM wrapper's macro ``u_macro``, and both
       configurations write views named ``tfu_bank`` and ``tfu`` with
       different outlines, which clash on one search path.
     - weakness
     - The plan names the halves ``u_low`` and ``u_high``, the floorplan
       finds them by those names, and the derivative's views are handed
       over in their own folder, which ``doc/integration.rst`` says must
       not be mixed with release 1.1's.
     - ``doc/integration.rst``
