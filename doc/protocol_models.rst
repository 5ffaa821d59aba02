Bochnia-TFU protocol models
===========================

The bank's replay rules and the miss and fill traffic between the banks and
L2 are checked by two small Murphi models. ``model/messages.m`` follows every
miss from its allocation to the valid mark that frees its entry, across the
east-edge buffers, the fill arbiter, L2 and a core reset.
``model/pipeline.m`` runs one bank's pipeline cycle by cycle with its tag
table, miss entries, replay queue, demand queue, pins and reuse table. Both
are kept at the smallest size at which requests collide.

``make model`` translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it on four threads, limited to five minutes and
8 GB. An error, a time-out or a failed build fails the target. The pipeline
model runs twice with different constants (see below). ``make model-faults``
puts back, one at a time, a fault of the plan as first written through the
model's ``FAULT`` constant and expects the named check to catch it. Neither
target runs in CI.

Rumur's liveness property means that from every reachable state a state with
the property can be reached. It assumes no fairness, so where a demand could
be passed over forever while other paths still finish, a bounded count is
checked instead.

Messages model
--------------

The model holds two banks with two miss entries each (IDs ``{bank,
entry}``), a one-slot miss buffer per bank at the east edge with its credit,
the fill arbiter taking the buffers round-robin onto the L2 request port, L2
with its outstanding requests, the two-entry skid with its registered
``l2_fill_ready``, a fill credit and fill buffer per bank, and a core reset.
Tiles are two abstract addresses, and every beat carries the tile that L2
read for it.

L2 answers a request with beat 0 and then beat 1 and may pick any
outstanding request for its next beat, so beats of different tiles
interleave in every order. The east edge is a synchronous step: the skid's
head leaves against a fill credit, a presented beat is taken if the
registered ready was high, and the ready of the next cycle is loaded. The
banks, the credit returns and L2 are independent steps, so every relative
speed is covered.

A core reset clears the banks, the miss buffers, the skid, the credits and
L2's outstanding work in one step and may leave one stray beat, for any ID
and beat number, that L2 presents later. One reset is allowed per run. A
reset returns the unit to its power-on state, so every state reachable
without it is reached again after it, and the deadlock and liveness checks
hold there without the reset as a way out.

A message that a state does not expect is an error: beat 1 before beat 0, a
second beat 0, a beat for an entry that is still queued or complete, and a
beat for a free ID that is not a stray.

.. list-table:: Checks of the messages model
   :header-rows: 1

   * - check
     - kind
   * - no beat is taken into a full skid, and no fill buffer overflows
     - assertion
   * - fill and miss credits are conserved
     - invariant
   * - no miss ID is allocated while L2 holds it or a beat for it is in
       flight
     - assertion and invariant
   * - every beat written belongs to the tile of its entry
     - assertion
   * - a stray beat is in flight only while its ID is free
     - invariant
   * - a state with no miss in flight can always be reached
     - liveness
   * - every state has a way forward
     - deadlock (stuttering)

Left out: the pipeline (an allocation is one step with any tile), the ways
(a beat goes to the way held by its entry, so its ID decides the way), the
return path, the demand credits and the tag sweep's length. The miss buffer
has one slot instead of two so that its credit runs out, the fill credit is
one beat per bank instead of four, and a beat's two words are written in one
step.

Pipeline model
--------------

The model is one bank with one set of two ways and three tiles (A, B, C) in
that set. It holds the demand queue, B1, B2 and B3, the replay queue, the
tag table (state and tile per way), the miss entries (tile, way, state), the
data written into each way (the tile of each word), the reuse table and its
pending hit update, a prefetch slot and the fill writer. A fill is two words,
written one per cycle. Demands arrive whenever a credit is free and leave at
the end of B3, which returns the credit. L2 delivers an entry's fill at any
time after its filling mark.

Within a cycle the model evaluates B2 against the tag table and the miss
entries as they were at the start of the cycle, so a B2 lookup sees every
tag write issued before it and none issued in the same cycle. The demand in
B3 still pins its way during that cycle. Then B3's quad leaves, the op in B1
writes the tag or reuse table as it leaves B1, the arbiter fills B1, the
fill writer writes one word, and the inputs are taken.

.. list-table:: Runs of the pipeline model
   :header-rows: 1

   * - run
     - demand credits
     - miss entries
     - prefetches
   * - ``pipeline``
     - 3
     - 2
     - to another set of the bank, to occupy miss entries and the way's
       write port
   * - ``pipeline_prefetch``
     - 2
     - 1
     - to the three tiles of the modelled set

A prefetch to another set allocates a miss entry whose fill writes way 0's
data SRAM and whose marks take bookkeeping slots, but its tags are not
modelled. With one miss entry the second run reaches a demand that has a
victim and no free entry. Reuse distances have two values: a demand sets
its way's distance short, a prefetch long.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - check
     - kind
   * - a hit reads both words of its way written with its own tile
     - assertion
   * - no two live miss entries share a way (DR1)
     - invariant
   * - a tile is never filling twice, nor filling in one way and valid in
       the other
     - invariant
   * - no tile is valid in both ways
     - invariant
   * - a fill word is never written before its way's filling mark
     - assertion
   * - a prefetch never evicts a tile that a demand in the bank targets
       (DR12)
     - assertion
   * - a hit update never overwrites an allocation's distance (DR15)
     - assertion
   * - a demand miss is refused a victim at most twice (case 5)
     - assertion
   * - the replay queue never overflows, and credits bound the demands
     - assertion and invariant
   * - a state with no demand in flight can always be reached (DR2, DR3,
       case 4)
     - liveness
   * - every state has a way forward
     - deadlock (stuttering)

Left out: the invalidation sweep, the hash and the tile address bits (the
unit drains before it invalidates, so the sweep never meets traffic), tag
and reuse parity, the return buffer and its back-pressure (the credit comes
back as the quad leaves B3), the data conversion in B3, the record count
(distances are short or long, not times modulo 1024), and demands to a
second set. With every demand in one set, the rule that holds the demand
queue's head while its set is blocked also holds demands to other sets,
which the model cannot tell apart.

Decisions
---------

The RTL of ``tfu_bank`` and the top's fill arbiter follow these rules. Each
was modelled as written.

.. list-table:: Fill path and L2
   :header-rows: 1

   * - rule
     - reason
   * - ``l2_fill_ready`` is loaded from the skid's next state, high unless
       the skid will hold two beats. It therefore falls while the head's
       bank has no fill credit and a second beat waits behind it.
     - Loaded from the present count, it lets a third beat in (M2).
   * - A bank returns a miss credit when its request leaves the east-edge
       buffer, and a fill credit when a beat leaves its fill buffer,
       written or dropped.
     - Each credit then stands for one free slot.
   * - A fill beat whose ID has no live miss entry when it reaches the bank
       is dropped and its credit returned.
     - A stray must not hold the skid.
   * - L2 must present every beat of a request made before a core reset
       before the demand and predictor ports reopen.
     - A later stray can meet a new entry with its ID (M1).

.. list-table:: Bank pipeline
   :header-rows: 1

   * - rule
     - reason
   * - B1 takes, in this order: a filling mark, a valid mark (lowest entry
       first for each), the oldest eligible replay, the demand queue's
       head, the prefetch queue's head, and in an otherwise idle slot the
       pending reuse hit update.
     - Bookkeeping first avoids DR2, and an eligible replay is older than
       any new demand, so it may overtake one.
   * - A replay entry waiting for a fill is eligible in the cycle that fill's
       valid mark is in B2.
     - Its B1 read then follows the valid tag write.
   * - A replay entry refused a victim is eligible in the cycle a demand is
       in B3 or a valid mark of its set is in B2. A wake in the cycle the
       entry is written also sets it.
     - The demand in B3 pinned the way that B2 refused.
   * - A demand refused a victim is eligible at once if a way would be free
       without the demand queue's pins, and its retry ignores those pins.
     - Otherwise it can wait for a wake that never comes (P1).
   * - A replay entry waiting for a miss entry is eligible in every cycle in
       which one is free (a level).
     - No release is missed.
   * - A demand that has been refused a victim holds its set blocked until
       it allocates or hits, also while it waits for a miss entry. The
       demand queue is in order and its head waits while its set is
       blocked.
     - New demands can then no longer pin both ways.
   * - Same-set tag writes in flight are bypassed, never stalled. B2 treats
       a way with a live miss entry as filling, and a tile held by a live
       entry as filling, whatever the tag SRAM still says. An entry lives
       from its allocation in B2 until its valid mark leaves B2.
     - The filling mark is written one cycle after the allocation, and the
       lookup behind it must not allocate the same tile or way (P3).
   * - The filling mark goes through B1 bookkeeping, and the fill buffer
       writes no word of an entry before that entry's filling mark has left
       B1.
     - The rule holds even if L2 answers at once.
   * - A fill word has its way's data SRAM. A B2 hit on that way in the
       same cycle goes back to the replay queue, eligible at once.
     - The read is retried, never lost, and nothing stalls.
   * - A victim is never a way with a live miss entry or a filling tag, nor
       a pinned way. Of the rest an invalid way is taken first (way 0 if
       both), then the larger distance, ties to way 0.
     - DR1.
   * - A way is pinned while a demand in the demand queue, B1, B2, B3 or the
       replay queue targets its valid tile.
     - DR12 and the replay's own tile.
   * - A hit update is one pending register holding the whole reuse word,
       built from the B2 read with the hit's way changed. A newer hit
       replaces it, and an allocation's write to its set drops it.
     - The word has no write mask, so a stale word would undo the
       allocation's distance (P2).
   * - A demand that finds its tile filling waits for that entry and makes no
       request. A prefetch that finds its tile filling, no victim or no free
       entry is dropped.
     - One request per tile.

Findings
--------

.. list-table:: Final runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - seconds
     - result
   * - ``messages``
     - 6,288,118
     - 33,635,645
     - 122
     - no error
   * - ``pipeline``
     - 901,420
     - 3,769,585
     - 84
     - no error
   * - ``pipeline_prefetch``
     - 633,901
     - 2,675,929
     - 39
     - no error

**M1. A stray beat can be written as the data of a new miss.** Trace: core
reset with a stray left behind, the ports reopen, bank 0 allocates entry 0
for tile 0, and L2 presents the stray beat 0 for ID ``{0, 0}`` before the
new request has left the miss buffer. The ID is not outstanding at the L2
port, so the rule in the interface specification allowed the beat, but the
entry is live and would take it as its tile's first half. Fix: L2 delivers
pre-reset beats only before the ports reopen. The unit keeps the ports
closed for the tag sweep (at least 64 cycles) with ``l2_fill_ready`` high,
and a beat taken then reaches its bank in a few cycles because every fill
credit is free, so it is dropped. The model takes that margin as a guard on
reopening. The reset section of the interface specification should say
"before the demand ports reopen" where it says "a beat that arrives anyway".

**M2. A ready loaded from the present count overflows the skid.** Trace:
bank 0's two misses come back as four beats in a row while bank 0 has one
fill credit. With the ready loaded from the count before the cycle's
transfer, a third beat is taken into the full skid.

**P1. A miss refused only by the demand queue's pins waits for ever.** The
rule as first written (case 5) let the refused miss sleep until a demand of
its set left B3 or a valid mark came in its set. Trace: tiles A and B are
valid in ways 0 and 1, and demands to A and B wait in the demand queue while
B1 holds the filling mark of another set's miss. Demand X to tile C is in B2
with nothing in B1 or B3, finds both ways pinned by the queue and is
refused. Its set is now blocked, so A and B never leave the queue, nothing
leaves B3 and no fill is pending in the set. X, A and B hang and the bank's
credits are lost. Fix: a refused miss is eligible at once if a way would be
free without the queue's pins, and the retry ignores them. With the fix a
demand miss is refused at most twice at this size (the run with a bound
of one fails).

**P2. A stale hit update can undo an allocation's distance.** With the
pending hit update written late as a whole word, an allocation of the other
way in between is overwritten. Fix: the allocation drops the pending update.
The model also showed that a hit update built before an earlier hit update
was written undoes that one. That equals dropping it, which the plan
allows, so it is not a fault.

**P3. Same-set tag writes need the miss entries as a bypass.** Without it, a
lookup in B2 in the cycle after an allocation still reads the old tag and
picks the way that is about to be filled (the run fails "no two fills in one
way").

Every fault below was caught by its named check in the last run of ``make
model-faults``.

.. list-table:: Faults of the plan as first written (``make model-faults``)
   :header-rows: 1

   * - run and FAULT
     - fault put back
     - caught by
   * - messages 1
     - stray beats allowed until their ID is outstanding at L2 (M1)
     - stray beat only while its ID is free
   * - messages 2
     - skid ready loaded from the present count (M2)
     - fill beat lost, skid full
   * - messages 3
     - L2 keeps its work across a core reset (DR5)
     - every beat in flight has a live entry
   * - pipeline 1
     - a filling way may be a victim (DR1)
     - no two fills in one way
   * - pipeline 2
     - replays above bookkeeping, woken while the fill is complete (DR2)
     - deadlock (the replays cycle through B1 and the state repeats)
   * - pipeline 3
     - a demand refused a victim has no wake-up (DR3)
     - every demand completes
   * - pipeline_prefetch 4
     - a prefetch ignores the demand queue's pins (DR12)
     - prefetch evicted a tile with a demand pending
   * - pipeline_prefetch 5
     - a demand waiting for a miss entry has no wake-up (case 4)
     - every demand completes
   * - pipeline 6
     - new demands not held while a miss is refused (case 5)
     - demand refused a victim without bound
   * - pipeline 7
     - the pending hit update survives an allocation (P2)
     - hit update overwrote an allocation's distance
   * - pipeline 8
     - a miss refused only by queue pins waits for a wake (P1)
     - every demand completes
   * - pipeline 9
     - no miss-entry bypass in B2 (P3)
     - no two fills in one way
   * - pipeline 10
     - no wake when a demand leaves B3, the other wakes kept
     - every demand completes

Not covered: eight miss entries, four fill credits, more than one set with
traffic, and the sweep. The reset's margin for stray beats is a timing
argument that the top-level testbench has to confirm. The model takes the
oldest eligible replay entry, while the bank's RTL takes the lowest slot.
That order was not modelled, and a slot order can pass over an old entry
for as long as younger ones keep becoming eligible. The RTL makes the hazard
decisions in B3 on registered copies of the B2 reads, which the model does
not follow cycle for cycle.

Bench cases
-----------

Each counterexample is a case for the top-level testbench. Cycles count
``core_clk`` edges.

.. list-table::
   :header-rows: 1

   * - from
     - stimulus
     - expected
   * - M1
     - Bank 0 has a miss outstanding (ID ``{0, e}``) when ``core_rst_n`` is
       asserted for 16 cycles. After it is removed, L2 presents one beat
       with ``l2_fill_id = {0, e}`` in the first cycle ``l2_fill_ready`` is
       high, and nothing else for pre-reset requests. The first demand, in
       the first cycle ``demand0_ready`` is high, is to a tile of bank 0
       whose miss gets ID ``{0, e}``.
     - The stray beat is taken and dropped. The demand returns the new
       tile's data from its own fill, and MISSES reads 1.
   * - M2
     - Eight misses of bank 0 are held by L2, then their 16 beats are
       presented back to back with ``l2_fill_valid`` high every cycle.
     - ``l2_fill_ready`` falls while bank 0 has no fill credit, no beat is
       lost, and all eight tiles return their own data (the same stimulus as
       the design review's DR4 case).
   * - P1
     - Tiles A and B of one set of bank 0 are cached. L2 holds the fill of
       tile D in another set of bank 0 while four demands to D wait. In the
       cycle L2 presents D's last beat, port 0 sends X (a third tile of A's
       set), and in each following cycle ports 0 and 1 send A and B until
       bank 0 has no credit left. The case is repeated with X sent one to
       six cycles later.
     - X returns its own tile within 500 cycles, every demand to A and B
       returns, and the demand ports do not stall for good.
   * - P2
     - A prefetch hits tile A, and in the next two cycles a demand misses
       in the same set and allocates the other way.
     - Nothing to check at the ports (the distance is advisory). The case
       is left to the bank-level test.
   * - P3
     - Two demands to one missing tile on ports 0 and 1 in the same cycle,
       then two to the other tile of that set in the next cycle, with the
       L2 model holding the first fill.
     - One L2 request per tile (MISSES counts 2), and every demand returns
       its own tile.
