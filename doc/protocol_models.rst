Bochnia-TFU protocol models
===========================

The replay and ordering rules of the bank, and the miss and fill traffic
between the banks and L2, are checked by two small Murphi models before the
bank's RTL depends on them. ``make model`` translates each model with rumur,
compiles the verifier with ``cc -O2 -mcx16`` and runs it on four threads with
a limit of five minutes and 8 GB. A model that finds an error, runs out of
time or cannot be built fails the target. The models are not part of CI.
``make model-faults`` puts back, one at a time, faults of the plan as first
written and expects each to be caught by a named check.

The rules below that are marked as decisions are binding for the RTL of
``tfu_bank`` and the top's fill arbiter. The bench cases at the end are the
counterexamples the models produced, written as stimulus for the top-level
testbench.

Messages model
--------------

``model/messages.m`` follows every miss from its allocation in a bank to the
valid mark that frees its entry. It holds two banks with two miss entries
each (IDs ``{bank, entry}``), the per-bank miss buffer at the east edge with
its credits, the fill arbiter taking the buffers round-robin onto the L2
request port, L2 with its outstanding requests, the two-entry skid with its
registered ``l2_fill_ready``, the per-bank fill credits and fill buffers, and
a core reset. Tiles are two abstract addresses, so a beat carries the tile it
was read for.

L2 answers each request with beat 0 and then beat 1 and picks any
outstanding request for its next beat, so beats of different tiles
interleave freely. The east edge is modelled cycle by cycle: in one step the
skid's head leaves against a fill credit, a presented beat is taken if the
registered ready was high, and the ready for the next cycle is loaded. The
banks, the credit returns and L2 run as independent steps, so every relative
speed is covered.

A core reset clears the banks, the miss buffers, the skid, the credits and
L2's outstanding work in one step. It may leave one stray beat behind, for
any ID and beat number, which L2 presents later. One reset is allowed per
run. Because a reset returns the unit to its initial state, every state
reachable from power-on is reached again after it, so the deadlock and
liveness checks are not weakened by the reset being always possible before
it is used.

A message that a state does not expect is an error: beat 1 before beat 0, a
second beat 0, a beat for an entry that is still queued or complete, and a
beat for a free ID that is not a stray.

.. list-table:: Checks of the messages model
   :header-rows: 1

   * - check
     - kind
   * - no beat is taken while the skid is full, no fill buffer overflows
     - assertion
   * - fill and miss credits are conserved
     - invariant
   * - a miss ID is never allocated while L2 holds it or a beat for it is in
       flight
     - assertion and invariant
   * - every beat written belongs to the tile of its entry
     - assertion
   * - a stray beat is in flight only while its ID is free
     - invariant
   * - from every state, a state with no miss in flight can be reached
     - liveness
   * - no state without a way forward
     - deadlock (stuttering)

Left out: the bank's pipeline (allocation is a single step with any tile),
the ways (a beat is written to the way held by its entry, so the beat's
entry decides the way), the return path and demand credits, and the miss
buffer's second slot (one slot per bank, so the miss credit runs out). A
fill credit is one beat per bank instead of four, and a fill beat's two
words are written in one step.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - ``l2_fill_ready`` is loaded from the skid's next state: high when
       the skid will hold no beat, or one beat whose bank has a fill credit
     - loaded from the present count it lets a third beat in
   * - a bank returns a miss credit when its request leaves the east-edge
       buffer, and a fill credit when a beat leaves its fill buffer, written
       or dropped
     - each credit then stands for exactly one free slot
   * - a fill beat whose ID has no live miss entry when it reaches the bank
       is dropped and its credit returned
     - a stray after a reset must not stall the skid
   * - L2 must present every beat of a request made before a core reset
       before the demand and predictor ports reopen
     - a later stray can meet a newly allocated entry with its ID

Findings
~~~~~~~~

The model with the decisions above explores 4,096,630 states in about
75 seconds and finds no error.

**M1. A stray beat can be written as the data of a new miss.** Trace:
core reset with a stray left behind, the ports reopen, bank 0 allocates
entry 0 for tile 0, and L2 presents the stray beat 0 for ID 0 before the
new request has left the miss buffer. The ID is not outstanding at the L2
port, so the specification's rule allowed the beat, but the entry is live
and takes it as the first half of tile 0. Fix: the last decision above. The
unit keeps the ports closed for the tag sweep (at least 64 cycles) with
``l2_fill_ready`` high, and a stray taken then reaches its bank within a
few cycles because every fill credit is free, so it is dropped. The model
takes that margin as a guard on reopening. Caught by "stray beat only while
its ID is free" (``FAULT 1``).

**M2. A registered ready loaded from the present count overflows the
skid.** Trace: bank 0's two misses are outstanding, their four beats come
back to back, bank 0 has one fill credit, and with the ready loaded from the
count before the cycle's transfer a third beat is taken into the full skid.
Caught by "fill beat lost, skid full" (``FAULT 2``).

**M3. The design review's DR5.** If L2 keeps its work across a core reset,
a beat of a cancelled request arrives for an entry that is free or already
reused. Caught by "every beat in flight has a live entry or is stray"
(``FAULT 3``).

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
       asserted for 16 cycles. After it is removed, L2 presents one beat with
       ``l2_fill_id = {0, e}`` in the first cycle ``l2_fill_ready`` is high,
       and nothing else for pre-reset requests. The first demand, sent in the
       first cycle ``demand0_ready`` is high, is to a tile of bank 0 whose
       miss gets ID ``{0, e}``.
     - The stray beat is taken and dropped. The demand returns the new
       tile's data from its own fill. MISSES reads 1.
   * - M2
     - Eight misses of bank 0 are held by L2, then their 16 beats are
       presented back to back with ``l2_fill_valid`` high every cycle.
     - ``l2_fill_ready`` falls while bank 0 has no fill credit, no beat is
       lost, and all eight tiles return their own data (the design review's
       DR4 case covers the same stimulus).
   * - M3
     - The design review's DR5 case: a core reset alone with misses
       outstanding, L2 dropping them.
     - As in the design review.
