Bochnia-TFU design plan
=======================

The texture fetch unit (TFU) feeds eye-buffer texels to one texture processor
of the headset GPU, which carries six of them. The texture filter asks for 2x2
quads on two demand ports, and each quad comes back as FP16 RGBA on the return
port of the demand port that asked for it. Texels live in 4x4 tiles of RGBA8,
64 bytes each, which the unit caches in eight banks of 128 tiles. While the
filter works on one frame, the reprojection unit sends last frame's footprint
of each screen region with its motion vector, and a footprint predictor
prefetches the tiles that the region will cover in the next frame. Misses and
prefetches go to L2 on one request port and come back as two fill beats per
tile.

A typical hit takes 9 ``core_clk`` cycles from the demand port to the return
port. With both demand ports busy on a panning scene we need 1.5 quads per
cycle, against a peak of two.

Everything visible at the ports and registers is specified in "Bochnia-TFU
interface", and this plan does not repeat its tables. Two small protocol
models, described in "Bochnia-TFU protocol models", cover the miss and fill
traffic and the bank's replay rules. Figures marked as estimates below come
from hand calculation or from the SRAMs' typical-only timing views, and the
run records hold the measured ones.

Levels and names
----------------

The unit is built in two levels on the ASAP7 PDK. The top level ``tfu``
contains eight copies of one hardened partition ``tfu_bank`` and the logic
that joins them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module and level
     - ``tfu``
   * - partition module and level
     - ``tfu_bank``, instances ``u_bank0`` to ``u_bank7``, never given a
       parameter override
   * - bank placement
     - bank ``b`` in column ``b % 4`` (column 0 is west), banks 0 to 3 in the
       north row, 4 to 7 in the south row
   * - modes
     - ``func`` and ``shift``
   * - clocks
     - ``core_clk`` 0.937 ns and ``fabric_clk`` 2.5 ns in ``func``, both
       10 ns in ``shift``
   * - resets
     - ``core_rst_n`` and ``fabric_rst_n``, active low, asserted
       asynchronously and removed synchronously to their own clocks
   * - sizing parameter
     - ``tfu_pkg::PREFETCH_DEPTH``, entries of each bank's prefetch queue,
       8 to 24 accepted and set to 24
   * - sign-off configurations
     - ``signoff/tfu.toml`` and ``signoff/tfu_bank.toml``, each with its
       limits file, and one ECO configuration per level

The shared sizes (credits, miss entries, field widths) are in
``rtl/tfu_pkg.sv``, and every module takes them from there.

Bank partition
--------------

A bank holds 64 sets of two ways. The address of a tile splits into the bank
(``tile[2:0]`` XOR a fold of tag bits, chosen by ``CTRL.hash``), the set
(``tile[8:3]``) and the tag (``tile[33:9]``), so every hash keeps tiles
distinct and uses all 64 sets. A bank takes demands and prefetches, looks
them up, returns hits as FP16 quads, sends misses to the east edge and writes
fill beats into its data SRAMs.

SRAMs and word layouts
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM is single-port, has no write mask and gives its read data in the
cycle after the address. Each sits behind a wrapper whose macro instance is
``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 16 38

   * - SRAM
     - kit macro
     - per bank
     - wrapper
     - word
   * - data, one per way
     - ``fakeram_256x128``
     - 2
     - ``tfu_data_ram``
     - one quad of four RGBA8 texels, address ``{set, quad}``
   * - tag, one per way
     - ``fakeram7_64x28``
     - 2
     - ``tfu_tag_ram``
     - ``{parity, state[1:0], tag[24:0]}``
   * - reuse distance
     - ``fakeram7_64x21``
     - 1
     - ``tfu_reuse_ram``
     - ``{parity, way1[9:0], way0[9:0]}``

A tile is four data words, so a hit is one read. In a data word, texel ``k``
(``k = 2j + i`` for texel ``(2qx + i, 2qy + j)`` of the tile) sits at bits
``32k+31:32k`` with R in the lowest byte. The tag state is 00 for invalid,
01 for filling and 10 for valid, with even parity over all 28 bits, so an
all-zero word is a correct invalid entry and the sweep simply writes zeros.
A tag parity error counts as a miss on that way and raises ``event_parity``.
A reuse-distance parity error gives both ways of the set a distance of 0 and
is not counted, because the distance only steers the victim choice.

The kit's simulation models OR a write into the old word, and the 64x28 one is
an empty stub. We simulate with our own models under ``tb/models/``, in which
a write replaces the word and the output is unknown in the cycle after one
with ``ce_in`` low. The kit has only a typical timing view of these macros,
so they are timed with a 10% derate, and the SRAM timing figures in this plan
are estimates.

Hit pipeline
~~~~~~~~~~~~

A demand goes through four stages after the bank's demand queue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - B1
     - The arbiter picks one operation and drives the tag and reuse-distance
       addresses. Its order is tag bookkeeping (the invalidation sweep, then
       valid marks at fill completion, then filling marks at allocation), a
       replayed demand, a new demand from the demand queue, a prefetch, and
       last a pending reuse-distance update of a hit.
   * - B2
     - Both ways' tag words are checked and compared, and for a demand that
       hits, the way is chosen and the data SRAM read is launched in the same
       cycle. The tag and reuse words are registered for B3.
   * - B3
     - Misses and hazards are decided on the registered words: the compare
       with the miss entries, the pins, the victim, the miss entry and the
       replay cause. Beside that, the data word is converted from RGBA8 UNORM
       to FP16 (nearest to ``v/255``, ties to even), ``swap_rb`` and
       ``alpha_one`` are applied, and the quad is registered.
   * - B4
     - The quad waits in the return buffer at the partition's pins.

The path from the tag macro's output through the 25-bit compares, the way
select and the data macro's address and ``ce_in`` is the one path that we
keep whole in a single cycle. At SS it has roughly 585 ps for logic and wire
(the estimate is in the timing section). Splitting it would add a cycle to
every hit and use up one of the two spare cycles between the 9-cycle hit and
the 11-cycle bound, which we hold for a spine stage that layout may need.
Reading both data ways beside the tags instead would double the data SRAM
power and block fills on both ways at once. We therefore keep only the
compare, the select and the address mux on this path, and the hazard
decisions wait for B3.

Deciding the hazards in B3 gives the same result as deciding them in B2,
because everything they read is taken in the B3 cycle itself: the miss
entries, the pins of the demand queue, B1, B2 and the replay queue, and a
release by a valid mark that is in B2 at that moment, which the replay queue
applies to the entry it is writing. A demand that left B3 the cycle before has
already read its data and needs no pin.

The reuse-distance SRAM is single-port too. At allocation the filling mark's
B1 slot reads the set's reuse word, and the slot right behind it writes the
word back with the new way's time, so nothing can come between the read and
the write. A hit instead leaves its update in a single pending register,
which goes to B1 only when nothing else wants the slot. A newer hit replaces
a pending update. An update is also dropped, pending or new, when an
allocation writes its set after the hit read the word, since writing it
would undo the allocation's distance. Hit updates can therefore be lost,
which only weakens the victim choice.

Miss entries and fills
~~~~~~~~~~~~~~~~~~~~~~

Each bank has eight miss entries (MSHRs), each holding the tile, way, set,
the beats received and a live bit. A miss in B3 takes a free entry and a
victim way, and a filling mark for that way goes to B1 bookkeeping. Only
after the mark is written does the miss request ``{entry, tile}`` leave on
``miss_valid``, against a credit from the east-edge miss buffer, so the mark
always precedes the first fill word. The L2 ID is ``{bank, entry}``.

A fill beat carries 32 bytes, two data words. Beat 0 holds quads 0 and 1
(texel rows 0 and 1), and beat 1 holds quads 2 and 3. Byte ``n`` of the tile
is at ``fill_data[8n+7:8n]`` of its beat, and texel ``(x, y)`` starts at byte
``16y + 4x``. Beats wait in a four-beat fill buffer and are written in
order, one word a cycle. A fill write has priority on its way's data SRAM, so
a read of the other way goes on in the same cycle. A demand that hits the way
being written goes round the replay queue, eligible at once and not counted
as a replay. The fill buffer returns ``fill_credit`` each time a beat leaves
it, written or dropped. A beat is dropped unless its entry is live, has its
filling mark written and has not completed.

When the last word of beat 1 is written, a valid-mark request goes to B1
bookkeeping. The entry is freed when that valid mark has passed B2.

Tag writes (marks and the sweep) are made in B1, the stage where lookups read
the tags, so a lookup always reads every tag write issued before it. The only
gap is between an allocation in B3 and its filling mark a few cycles later,
and the miss entries cover it. B3 compares its tile with every live entry,
and a match is treated as "filling". A live entry in the same set also keeps
its way from being a victim. These compares read registers only, so no
bypass or stall of the tag SRAM is needed. A lookup that reads the victim's
old entry in that gap still hits the old tile, which is safe because no fill
word can reach the way before the mark.

Replay queue
~~~~~~~~~~~~

A demand that cannot be served goes from B3 to the replay queue
(``event_replay``), which has one entry per demand credit. Each entry records
why it waits, and it becomes eligible for B1 again on the event that matches.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - cause
     - eligible again when
   * - its tile is filling, or it missed and its own fill was allocated
     - the valid mark of that fill has passed B2 (not the last data word)
   * - a miss that found no victim
     - a demand to its set leaves B3, or a valid mark is written in its set
   * - a miss that found all eight miss entries busy
     - any miss entry is free (tested as a level, so a release in the same
       cycle is not missed)

Waking on the last data word would let a replay read "filling" again before
the valid mark is written, and with a few waiters B1 would never be free for
the valid mark (DR2 in "Bochnia-TFU design review"). Of the eligible entries
the queue issues the one in its lowest slot, which is not always the oldest.

Pins and victims
~~~~~~~~~~~~~~~~

A way is pinned while any demand in the bank's demand queue, in the pipeline
or in the replay queue targets the tile it holds (with the decision in B3,
the pipeline pins come from B1 and B2). A way whose tile is filling is
never a victim. Of the remaining ways an invalid way is taken first (way 0 if
both are invalid), then the way with the larger predicted reuse distance, and
ties go to way 0.

A prefetch that hits updates the reuse distance. A prefetch that finds its
tile filling, finds no victim or finds no free miss entry is dropped and
counted (``event_drop``). A prefetch that misses with a victim takes a miss
entry (``event_prefetch``) as a demand miss does.

Reuse distances
~~~~~~~~~~~~~~~

Each bank counts records in a 10-bit counter ``now``, raised by
``record_tick`` once per predictor record accepted at the top. A distance is
stored as the absolute time ``(now + distance) mod 1024`` and compared as
``(stored - now) mod 1024``, the records left until the predicted use. A
demand hit or demand allocation stores its own ``reuse`` field, or
``HIT_REUSE`` when that field is 0. A prefetch stores ``now + reuse`` with
the record's ``reuse`` when it allocates, and ``now`` then counts its own
record and any accepted since.

For example, with ``now = 1000``, way 0 stored at 1010 and way 1 stored at 20,
way 0 is due in 10 records and way 1 in ``(20 - 1000) mod 1024 = 44``, so way
1 is the victim. A predicted use that has already passed wraps to a large
distance, which makes a stale tile a likely victim. That is the behaviour we
want, and since the distance only steers the victim choice, a wrong guess
costs a miss and never wrong data.

Return buffer
~~~~~~~~~~~~~

The return buffer has ``DEMAND_CREDITS`` (8) entries for ``{port, tag,
quad}`` and drives the bank's ``return_valid`` and ``return_data``. Every FP16
channel lies between 0 and 1, so its two top bits are always 0 and are not
stored, which saves 32 flops an entry. With one entry per credit a data read
always has a slot. Each quad that leaves raises ``demand_credit`` once, a
cycle later.

The first entry is a head register that drives the pins, and the other seven
queue behind it. A quad that finds the buffer empty goes straight into the
head, so the bank keeps its five cycles from pin to pin. The first layout
read the buffer through an eight-way multiplexer onto the pins, which put
580 ps between the clock and ``return_data`` in the bank's timing view and
made it the top's worst placed path.

Further hazard rules
~~~~~~~~~~~~~~~~~~~~

A second reading of the plan found five cases that the rules above leave
open. The design takes the rule given for each (DR18 to DR22 in "Bochnia-TFU
design review").

#. A fabric reset alone, or an ordinary hash change under live traffic, could
   complete a fill under the new hash while a demand hits another tile's
   data. The core therefore applies a changed hash itself. It closes the
   demand and predictor ports, waits until the unit is drained, invalidates
   every tag, switches the hash and reopens the ports.
#. Cached tiles stay valid when the eye buffer is redrawn at the same
   addresses. ``COMMAND.invalidate`` runs the same drain and invalidation,
   and ``STATUS.busy`` falls when it is done. A rewritten buffer must not be
   read before that.
#. After a core reset a demand could meet old tag contents (filling marks of
   a cancelled fill, or random contents after power-up). The ports stay
   closed until the configuration has arrived and every bank has swept its
   tags invalid, which takes 64 cycles or more and holds ``idle`` low.
#. A demand miss with all eight miss entries busy had no wake-up. It becomes
   eligible again whenever an entry is free.
#. Continuous hits on both ways of a set could keep a demand miss to that set
   out without bound. Once such a miss is refused a victim, new demands to
   its set are held out of B1, and pins from the demand queue no longer count
   for that miss. Pins from the pipeline and from the replay queue still count,
   so the set drains and the miss gets a victim in bounded time. If the
   demand-queue pins were the only obstacle, the miss is eligible again at
   once.

Top units
---------

The top's logic follows the data flow across the floorplan. Requests enter at
the west edge and run east along the spine, returns run west to the same
edge, and L2 traffic enters and leaves at the east edge.

Demand input
~~~~~~~~~~~~

Each demand port has a head register at the west edge with a skid register
behind it. A demand is decoded to its bank with the current hash on its way
into the head, which drives the request bus as soon as that bank has a demand
credit. The skid lets ``demandN_ready`` come straight from a flop, so it never
depends on ``demandN_valid``. Each bank has ``DEMAND_CREDITS`` (8) credits,
shared by both ports, and both ports may take a credit of the same bank in one
cycle. With one credit left the ports take it in turn. Ready is low during the
core reset, until the first configuration has arrived, while the ports are
closed for a drain and while ``CTRL.demand`` is clear. The STALLS counter
counts here.

Request stops
~~~~~~~~~~~~~

The west-edge registers broadcast east along the spine to four request stops
in one cycle. The stop of column ``c`` serves banks ``c`` and ``c + 4``, and
registers the requests for its two banks. The link from a stop to its bank
carries two demand slots and one prefetch slot in each cycle, so no request
waits at a stop outside a credit loop, and a demand wins over a prefetch in
the bank's arbiter (DR17). The stop also holds the register that brings the
core reset to its banks, and it registers everything else that passes
between the edges and its banks, once in each direction: ``record_tick``,
``hit_reuse`` and ``invalidate``, the fill bus and miss credits from the
east, and the banks' credits, ``idle``, miss requests and event pulses on
their way back. Data registers there load every cycle, so no enable logic
sits at the end of a spine wire.

Footprint predictor
~~~~~~~~~~~~~~~~~~~

The predictor sits at the south centre. A record passes an input stage (head
and skid), a stage that shifts the box corner by the motion vector, and a
stage that enumerates the ``(width + 1) * (height + 1)`` tiles at the record's
mip level, builds each tile address as "Bochnia-TFU interface" gives it and
hashes it to its bank. The dispatch stage then sends the first waiting tile of
every bank, at most one prefetch per bank per cycle. A record therefore takes
as many cycles as the largest number of its tiles in one bank. The low bits of
the tile address interleave x and y, so under hash 0 the bank is ``{ty[0],
tx[1:0]}`` and a full 4x4 box takes two cycles. The other hashes fold in
higher address bits, and a box that crosses a boundary of those bits takes up
to four cycles under hash 1 and up to six under hashes 2 and 3. Each bank has
``PREFETCH_DEPTH`` prefetch credits, returned by its ``prefetch_credit``.
``predictor_ready`` is low while the next record cannot start, in reset and
while the ports are closed. With ``CTRL.prefetch`` clear, records are accepted
and dropped. Every accepted record sends ``record_tick`` to every bank.

Return stops and west-edge buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column has a return stop that takes quads from its two banks and drives
a column bus ``{tag, quad}`` west, with an arrival bit per port. The banks'
``return_ready`` comes from a register in the stop. A stop spends a credit
for the west-edge buffer of the quad's port when it takes the quad, and a
side register holds the second quad when both banks hand one over in the
same cycle. Because the stop cannot know in advance which port a bank's next
quad is for, it offers ready only while both ports have a credit, and both
banks are ready only while both ports have two.

At the west edge each column has a two-entry buffer per return port. Each
return port takes round-robin from its four column buffers into its output
register, and a quad that finds its buffer empty goes straight through.
Every quad that enters the output register sends a credit back to its stop
through a register. Note that the ports are independent only over short
stalls. A return port that stays stalled fills its two entries in a column,
and that column then holds back the other port too. The bank's return buffer
is first in, first out, so it couples the ports in the same way.

No signal crosses the spine and comes back in the same cycle, on this path
or any other (DR10).

Fill arbiter
~~~~~~~~~~~~

The fill arbiter sits at the east edge. Each bank has a two-entry miss buffer
there, written by its ``miss_valid`` and returning ``miss_credit`` when an
entry leaves. The arbiter takes the buffers round-robin onto
``l2_request_data`` with the ID ``{bank, entry}``. Fill beats enter a
two-entry skid buffer, which gives a registered ``l2_fill_ready``. The head
beat leaves only with a fill credit of its bank (``FILL_CREDITS``, 4 per
bank), and ready falls once both skid entries are full, which happens while
the head has no credit. Beats run west on the fill bus, registered at each
column stop, to the bank named by the ID with ``fill_entry = ID[2:0]``.

Register block and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block ``tfu_regs`` runs on ``fabric_clk``. It is the AHB-Lite
slave and holds the registers of "Bochnia-TFU interface". Two handshakes with
held data cross to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - handshake
     - direction
     - held data
   * - configuration
     - fabric to core
     - CTRL, HIT_REUSE, SURFACE and an invalidate flag, the whole
       configuration at once
   * - counter snapshot
     - core to fabric
     - the counter index out, the 32-bit value back

Every request, acknowledge and flag bit crosses through ``tfu_sync``, two
flops with no reset, and the data is held stable and captured only after the
synchronized request. The first flop of a synchronizer feeds only the second.
A core-in-reset flag also crosses into the fabric domain. While it is set, a
counter read completes at once with 0 and sets ``STATUS.zero_read``, and a
configuration write updates the register alone. When the core leaves reset it
asks, through another synchronized flag, for a full configuration transfer.
After a fabric reset the block sends its reset values.

Core-side configuration
~~~~~~~~~~~~~~~~~~~~~~~

The core side receives the configuration and keeps the seven event counters.
Enables and ``HIT_REUSE`` take effect at once. A hash change or an invalidate
runs this sequence:

#. close the demand and predictor ports,
#. wait until the unit is quiet (every demand credit back, the demand ports,
   predictor, banks, return stops and return ports idle) for 15 cycles in a
   row,
#. pulse ``invalidate`` to every bank,
#. in the next cycle, switch the hash, reopen the ports and acknowledge,
   which clears ``STATUS.busy``.

The banks sweep their tags, one set per cycle, while new traffic arrives. The
``invalidate`` pulse reaches a bank ahead of any demand or prefetch that
arrives after the reopening, and the sweep goes ahead of every lookup in B1,
so each bank finishes its sweep before it looks one of them up.

After a core reset the ports stay closed until the configuration has arrived
and the unit has been quiet for 15 cycles after the banks' sweeps, about 90
cycles in all. The 15 cycles cover the registers between a bank's ``idle``
and the check, so an ``idle`` from before the sweep cannot be taken for its
end.

The counters sum the banks' event pulses through registers along the way,
and each is split into two 16-bit halves with the carry registered between
them. A snapshot adds the carry still in flight. The counts lag their events
by a few cycles, which is enough because a count needs to be exact only once
the unit is quiet.

Latency and throughput
----------------------

With no contention a hit takes 9 cycles. The demand's transfer is edge 0, and
``return_valid`` is sampled high at edge 9.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - cycle
     - stage
     - where
   * - 1
     - demand input register, bank decoded
     - west edge
   * - 2
     - request stop register
     - bank's column
   * - 3
     - bank demand queue
     - partition pins
   * - 4
     - B1, arbitration, tag address
     - bank
   * - 5
     - B2, compare, way select, data address
     - bank
   * - 6
     - B3, hazards, FP16 conversion
     - bank
   * - 7
     - B4, return buffer
     - partition pins
   * - 8
     - return stop, column bus
     - bank's column
   * - 9
     - return port register (column buffer bypassed)
     - west edge

The bound is 11, so two cycles are left for a spine stage if layout needs
one. The testbench's latency run measures it and prints ``FIGURE
hit_latency_cycles N``.

Throughput rests on three loops, counted here in cycles of the latency table
for a run of hits. A credit spent in one cycle can be spent again a loop
length later.

Bank
  B1 takes one operation per cycle, so a bank returns at most one quad per
  cycle. A demand credit is spent when the demand leaves the head register
  (cycle 1) and returned when its quad leaves the return buffer (cycle 7).
  The return then passes the bank's ``demand_credit`` register, the stop's
  register, the arrival register at the west edge and the registered credit
  check, so the credit can be spent again in cycle 11. Eight credits over a
  10-cycle loop carry ``8 / 10 = 0.8`` quads per cycle through one bank.
Column
  A column bus carries one quad per cycle. A west-edge credit is spent when
  the stop takes a quad (cycle 7) and is back in the stop's counter for
  cycle 10, so two entries carry ``2 / 3 = 0.67`` quads per cycle from one
  column to one port. Both ports together get less than the bus's full rate,
  because the stop offers ready only while both ports have a credit.
Port
  Each return port takes one quad per cycle.

For 1.5 quads per cycle we therefore need at least two banks and at least
three column-to-port streams busy at a time. A panning workload gives that.
The four quads of a tile go to one bank, but under hash 0 any 4 x 2 block of
neighbouring tiles covers all eight banks, with neighbouring tiles in x in
different columns and neighbouring tile rows in different rows of banks. Two
ports working on different tiles keep four to eight banks busy, which could
carry 3.2 to 6.4 quads per cycle. Misses need L2 bandwidth. Even if every tile were
new, 1.5 quads per cycle is 0.375 tiles or 0.75 beats per cycle, within the
fill port's one beat per cycle. The testbench's workload run measures the
rate and prints ``FIGURE quads_per_cycle X``, which must be 1.5 or more.

We checked the loops with a short scratch simulation of the RTL, hits only,
with every return port ready. It is not part of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - traffic
     - quads per cycle
   * - one bank, from both ports
     - 0.80
   * - one column (banks 0 and 4), to one port
     - 0.67
   * - one column, each port to its own bank
     - 1.00
   * - one column, both ports alternating between its two banks
     - 0.67
   * - four banks in two columns, tiles taken in turn, both ports
     - 2.00

The two rows for one column and both ports give the column loop's bound for
that traffic, not a figure of the run. The same run saw ``return_valid``
sampled high at edge 9 after an uncontended hit, and the demand ports open 88
cycles after the reset ended.

Misses are what the loops above leave out. A demand that misses keeps its
credit for the whole L2 latency, so a few demand misses in one bank use up
its eight credits, and a port whose next demand goes to that bank stalls.
The rate of the panning workload therefore rests on the prefetches reaching
the banks ahead of the demands, and on the sets holding the tiles that the
footprint covers. The tile address first had x alone in its low bits, so
every tile row of a column of tiles fell into one set and two ways held only
two rows. The workload run then gave 1.08 quads per cycle, with 255 demand
misses and 6,899 stall cycles. The interleaved layout of "Bochnia-TFU
interface" spreads a 32 x 16 window of tiles over the sets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - workload run
     - quads per cycle
     - demand misses
     - stall cycles
   * - x alone in the low address bits
     - 1.08
     - 255
     - 6,899
   * - x and y interleaved
     - 1.65
     - 34
     - 2,435

Credits and buffer depths
-------------------------

Every queue is sized by a credit loop, so none can overflow. The loop lengths
count the registers of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - credit
     - depth
     - why it is enough
   * - demand, per bank
     - 8
     - A demand inside a bank is in one place only (demand queue, B1 to
       B3, replay queue or return buffer) until its quad leaves, and only then
       is its credit returned. The demand queue, the replay queue and the
       return buffer have 8 entries each, so none overflows even when all 8
       demands gather in one of them. Over the 10-cycle loop the 8 credits
       carry 0.8 quads per cycle per bank.
   * - fill, per bank
     - 4
     - A bank writes a beat in two cycles, 0.5 beats per cycle. A credit
       spent at the east edge comes back 8 cycles later (the fill bus and
       stop registers, the two write cycles, the bank's ``fill_credit``
       register, the stop and the arrival register), so 4 credits carry
       ``4 / 8 = 0.5`` beats per cycle and just keep the writer busy.
   * - miss buffer, per bank
     - 2
     - The L2 request port takes one request per cycle for all eight banks,
       0.125 per bank on average. The loop from the bank's credit counter
       through the stop, the east-edge buffer and back is 6 cycles, so two
       entries carry 0.33 misses per cycle, well above that share.
   * - prefetch, per bank
     - ``PREFETCH_DEPTH`` (24)
     - The predictor sends only against a credit, so the queue of that depth
       never overflows. The depth sets how far prefetches may run ahead of
       the banks' idle B1 slots, not the peak rate.
   * - west-edge buffer, per column and port
     - 2
     - The 3-cycle loop gives 0.67 quads per cycle from a column to a port,
       and four columns carry more than one port can take.

Resets
------

The core reset passes a two-stage synchronizer ``tfu_reset_sync``, which
asserts at once and releases on a ``core_clk`` edge, and ``test_mode``
bypasses it. The register block takes ``fabric_rst_n`` as a synchronous reset
with no synchronizer. AHB-Lite has no way to hold off a transfer that starts
in the first cycle after the release, so the block must be out of reset at
the edge that samples that address phase. The SoC therefore releases
``fabric_rst_n`` on ``fabric_clk`` within the bus budget of 1.25 ns, and the
release is timed to every register it resets like any bus input. An
assertion may come at any time. A register that samples it metastable is
reset again at the next edge, since the reset lasts at least four fabric
cycles. All other logic resets synchronously, because the kit's scan
flops have no reset pin, and only control state is reset (valids, pointers,
counters and state machines). Each top unit takes the core reset through a
local register of its own, and each bank through one register at its column
stop. A clock gate ORs its enable with its domain's
reset, so gated registers see the reset too (DR13). The SRAMs are not reset.

Both clocks must run while either reset is asserted. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum length
     - what needs it
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``fabric_clk`` cycles
     - Two core edges clear the core logic, one to load the local and stop
       reset registers and one to reset the flops behind them. The
       core-in-reset flag needs up to three fabric edges to cross, and the
       register block one more to drop a transfer in progress. That drop must
       then cross back to the core (up to three core edges) before the reset
       ends, so the core leaves reset with a quiet handshake. At the rated
       clocks that is ``4 x 2.5 + 3 x 0.937 = 12.8 ns``, and 16 cycles (15
       ns) leave margin.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles and 16 ``core_clk`` cycles
     - One fabric edge clears the register block and drops its request. The
       core sees the drop within three core edges and lowers its acknowledge
       on the next, and the register block's synchronizer shows that within
       three fabric edges. If the reset ended sooner, a stale acknowledge
       could be taken as the answer to the new transfer of the reset values.
       The round takes ``4 x 2.5 + 4 x 0.937 = 13.7 ns``, within 16 core
       cycles.

What each reset does:

``core_rst_n`` alone
  Every demand, miss, prefetch and return in flight is cancelled, and the
  counters clear. The demand, return and L2 partners are in the same reset
  domain and drop what was outstanding (DR5). From the third core edge after
  ``core_rst_n`` falls until the core is ready, ``demandN_ready``,
  ``predictor_ready`` and ``l2_fill_ready`` are low, and ``returnN_valid`` and
  ``l2_request_valid`` are low. A transfer at the first two edges is
  cancelled like any other in flight. When it
  ends, ``l2_fill_ready`` rises first and any beat for an ID with no live
  entry is dropped. That only holds until the ports reopen, because a later
  stray beat could meet a new miss that was given its ID, so L2 must present
  no beat of a request made before the reset after that. The core asks for the whole configuration, every bank
  sweeps its tags, and then the demand and predictor ports open. In the
  meantime the register block answers counter reads with 0 and keeps
  configuration writes for the transfer.
``fabric_rst_n`` alone
  Traffic keeps running. The registers return to their reset values and are
  sent to the core, which applies them as it would a write. If the hash
  changes, that includes the drain and invalidation of rule 1 above. During
  the reset ``ahb_hreadyout`` is high and no transfer is taken. A transfer
  in the first fabric cycle after the release is taken normally, counter
  reads included.
both together
  The core behaves as after its own reset, and the configuration it asks for
  is the reset values.

Scan and clock gating
---------------------

Every flop is on a scan chain except the first stages of the synchronizers,
which are also kept off the chain ends, and the core reset synchronizer's
flops. These are asynchronous-reset cells with no scan twin in the kit, and
``test_mode`` bypasses them. Chains are stitched in layout by location after
the first global placement, so ``scan_out`` is tied to 0 in
the RTL. Each chain holds flops of one clock only, and none holds more than
1,500.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - flops
     - length (estimate)
   * - 0 to 47
     - bank ``b`` on chains ``6b`` to ``6b+5``, on its own pins
     - about 980 (5,877 flops a bank)
   * - 48 to 57
     - the top's ``core_clk`` flops
     - about 1,206 (12,054 flops)
   * - 58
     - the top's ``fabric_clk`` flops
     - 91

The unit first had five chains for the top's core flops. At 12,054 flops they
would have held about 2,400 each, so the top now has ten.

Each clock's flops are put into groups before they are stitched: one group
for each clock gate, and the ungated flops by the tap that will clock them
(in the bank, the ungated flops form one group). The groups are walked one
after another, west to east by their centre, each in 5 um bands from the
bottom up, and the walk is cut into chains of equal length. A scan hop then
joins two flops of one gate's subtree or of one tap's ungated leaves, which
share their clock down to the last few cells, except at the few hops where
the walk passes from one group to the next. Release 1.0 cut each clock's
flops into vertical stripes regardless of their gates, and 6,119 of the
top's 7,552 chain hold buffers joined flops behind two different gates.
A gate is found by tracing each flop's clock pin up through buffers before
the tree is built, so the grouping depends only on the netlist and the
placement.

Both clocks shift at 10 ns. Clock gates are the kit's ``ICGx1_ASAP7_75t_L``
inside ``tfu_clock_gate``, with its test enable on ``scan_en``, so gated
registers shift. We gate wide registers that load rarely (return, fill,
replay and prefetch queue entries), 44 gates a bank, and the top's wide
buffers in the same way.

Floorplan
---------

Partition
~~~~~~~~~

The 256x128 data SRAM is 16.72 x 84.0 um and sets the partition's least
height. With 0.27 um rows, 312 rows (84.24 um) is the least core that holds it,
and the data SRAMs sit flush with the core's bottom and top. A margin of
0.81 um on every side holds a supply ring and makes the outline 85.86 um high,
and the 2:1 ratio makes it 171.72 um wide, a core of 170.10 um or 3,150 sites.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area
   * - core, 170.10 x 84.24 um
     - 14,329 um2
   * - at 54% utilization
     - 7,738 um2
   * - SRAMs, 2 x 16.72 x 84.0 + 2 x 14.63 x 6.0 + 5.51 x 11.2
     - 3,046 um2
   * - left for standard cells and taps
     - about 4,690 um2
   * - planned at synthesis (estimate, 26,000 cells, 6,000 flops)
     - about 4,100 um2
   * - the flow's synthesis of the current RTL (16,846 cells, 5,877 flops)
     - 2,954 um2
   * - after the clock tree and repair (plus 10 to 15%)
     - 3,250 to 3,400 um2

The planned area would have given 53% to 54%. The RTL came out at about 72% of
it, with the prefetch queue already at its largest accepted depth (24). The
flops are close to the plan (5,877 against 6,000), but the logic between them
is well under what we assumed (about 10,900 cells against 20,000). The routed
partition is therefore expected at about 44% utilization ((3,250 to 3,400 +
3,046) / 14,329). Utilization is measured on the routed partition, and if it
stays short of 54% the figure and this cause are listed as a miss. No logic is
added to fill the outline, and the outline stays at the height that the data
SRAM sets.

The data SRAMs stand upright at the two short ends, way 0 at the west end
mirrored (MY) and way 1 at the east end (R0). Their pins are on one vertical
edge, so both pin edges face the logic between them. They are never turned
by 90 degrees, because a FinFET macro's gates must keep the rows' orientation
and its M4 supply strips would then run parallel to the M5 straps. The data
SRAMs' address and enable pins are at their top ends, so the two tag SRAMs
sit against the top of the core in the middle, facing each other across a
20 um channel that holds the tag compare. The reuse-distance SRAM abuts the
east tag SRAM. The tag-to-data path then runs about 70 um across the top of
the core to either data SRAM.

Every signal pin is on the long south edge, on a vertical layer, grouped by
interface in the order the column stop below needs them. The supply pins are
the M5 straps.

Top
~~~

The top is two rows of four partitions with a horizontal spine of top logic
between the rows. North-row copies are placed R0 and south-row copies MX, so
the one abstract faces the spine from both sides.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - size
     - value
   * - partition
     - 171.72 x 85.86 um
   * - channel, 10 um rounded up to the 0.432 um grid of sites and M3 and
       M5 tracks
     - 10.15 um (12 at most)
   * - spine, 60 um rounded up to whole rows
     - 60.21 um
   * - margin on every side
     - 2.16 um
   * - width, 2 x 2.16 + 4 x 171.72 + 3 x 10.15
     - 721.7 um
   * - height, 2 x 2.16 + 2 x 85.86 + 60.21
     - 236.3 um

The die is therefore about 722 x 236 um, and the figures follow the
partition's abstract.

The top's own logic came out well above its estimate of about 16,000 cells. Its
synthesis gives 29,698 cells and 12,154 flops (5,157 um2), and nearly all the
flops are the registers that the spine needs so that no wire crosses it and
returns in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - unit
     - flops
   * - west-edge return buffers and output registers, both ports
     - 4,810
   * - request and return stops, four columns
     - 4,476
   * - fill arbiter (miss buffers, skid, fill bus)
     - 1,511
   * - predictor
     - 595
   * - counters, demand inputs, credits, configuration, registers
     - about 760

That is within the top's cell limit of 32,000, with little to spare, and it
sets the number of scan chains below. The top's units are placed without
region guides. Holding the return buffers and the fill arbiter at their edges
was tried, and it doubled the global-route wire length (1.26 to 2.90 m), left
18% of the die over capacity against 0.3% unguided and cost 125 ps of setup
slack, because the four column buses meet best west of column 1 rather than
at the edge. The spine has room for the cells (about
5,150 um2 in some 48,000 um2 of spine and channels).

The spine's height comes from its wire count (DR9). About 1,374 wires run
along it west of column 1, mostly the four 265-bit column buses, the fill bus
and the request broadcast, and about 996 at the keep-out. Its horizontal
signal layers are M4 (48 nm pitch) and M6 (64 nm).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - spine
     - tracks
     - wires
     - use
   * - 45 um, west of column 1
     - 1,640
     - 1,374
     - 84%
   * - 60 um, west of column 1
     - 2,187
     - 1,374
     - 63%
   * - 60 um, at the keep-out (M4 blocked for 15 um)
     - 1,874
     - 996
     - 53%

We start at 60 um and set the final height at the first global route.

Process monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The SoC places a ring-oscillator process monitor in a 15 x 15 um keep-out
centred on the spine's centre line, 150 um east of the die's centre (at about
x = 511 um, y = 118 um). Ring oscillators lock to nearby switching through the
supply, as Bochard, Bernard, Fischer and Valtchanov show in "True-randomness
and Pseudo-randomness in Ring Oscillator-based True Random Number Generators",
Section VI (Mutual Dependence of Rings and its Impact on the Quality of the
Raw Bit-stream). We therefore put a 25 x 25 um hard placement blockage around
it, so no cell lies within 5 um (taps, fill and clock buffers included), and a
routing blockage on M1 to M4 over the 15 x 15 um, so no signal routes below M5
there. Supply rails and straps pass through it so that the monitor can tap
them. The spine's full height, not a single bus, decides whether the wires fit
beside and over it, which the table above covers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - west
     - demand and return ports, at the spine's height
   * - east
     - L2 request and fill, at the spine's height
   * - south
     - predictor, AHB-Lite, clocks, resets and test, at the central channel

Wires from the south pins reach the spine over the south partitions on M6 and
M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A partition routes signals on M1 to M5, and its grid is M1 and M2 rails with
M5 straps, which are also its supply pins. The data SRAMs stand on the full
core height, so the straps over them meet no rail, and a ring on M4 and M5 in
the die margin joins them to the rest of the grid. The top routes signals on M1 to M7
and keeps M8 and M9 for supply.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - top-level grid
   * - M1, M2
     - rails in the spine and the channels
   * - M5
     - straps every quarter of an M9 pitch (11.4 um) in the spine and the
       channels, joining the rails into a mesh. They stop 2 um short of the
       partitions' pin edges, where the router needs M5 and M6 to reach the
       pins, and their offset keeps them clear of the M9 straps, whose via
       stacks to the rails would otherwise meet them.
   * - M8
     - straps over the partitions only, 1.7 um at a 5.4 um pitch, joined by
       via stacks to the partitions' M5 straps. In the spine and channels M8
       would run along the rails and block their via stacks.
   * - M9
     - 4 um straps at a quarter of the column pitch (about 45 um), with one
       pair in each channel, so every column sees the same straps and every
       channel gets both supplies, and one more strap at each end of the die

The SoC feeds each rail from bumps every 50 um along its M9 straps. The drop
analysis models each bump by its 16 um pad, as five feed points 4 um apart,
because a single point would crowd the current into the thin M9. M8 and M9
have 0.4 ohm a square in the sign-off extraction, the same as M7, so the
mesh needs their width and density more than the layer's name suggests.

The stacks of the grid's vias are held to four cuts across M6 and M7,
because the deck allows those layers' pads 0.64 um across their direction
(M6.W.2 and M7.W.2).

The static drop of 3% of the supply is shared, because the drops of the two
levels add. At the 0.7 V typical supply that is 21 mV in all.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - level
     - limit
     - VDD
     - VSS
   * - partition
     - 0.6% (4.2 mV)
     - 0.35% (run 5)
     - 0.38% (run 5)
   * - top
     - 2.4% (16.8 mV)
     - 2.28%, at the banks (run 10)
     - 2.16%, at the banks (run 10)
   * - both
     - 3% (21 mV)
     - 2.63%
     - 2.54%

The first layout of the top had 1.6 um quarter straps on M9 and M8 at a
10.8 um pitch, and dropped 3.53% on VDD and 3.45% on VSS (run 9). Widening
M9 and doubling M8 brought the banks to 2.28%, and then the spine's own rows
were the worst: 3.6% on VSS at the east end, where the rails ran 56 um from a
strap of their net, and 2.6% on VDD at the centre. The end straps and the M5
mesh mended both. The plan had been to widen M8 over the strips where two
partitions' data SRAMs face each other, but M8 straps of 3.2 um broke the
layer's 2.0 um width limit and shorted the via stacks down to the channel
rails, so the straps got denser instead. The partitions' figures rest on the
SRAMs' typical-only views and are estimates.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - source and use
   * - ``core_clk``
     - 0.937 ns
     - 1.067 GHz, a quarter of the LPDDR5X-8533 write clock (4.267 GHz), the
       whole datapath
   * - ``fabric_clk``
     - 2.5 ns
     - 400 MHz, asynchronous to ``core_clk``, the register block
   * - both in shift
     - 10 ns
     - 100 MHz scan shift

``core_clk`` enters at the centre of the south edge and runs up the central
channel to the spine. From there a designed trunk runs east and west along
the spine to one column point for each column, on M6 and M7 at double
spacing. Double width was dropped, because on this kit the router keeps a
wide wire only at the least width and without the rule's spacing (release
1.0's trunk was written that way). The short nets from a column point to
its partition pins and down the chain keep the double spacing on any layer,
because the pins are on M5. A column point drives only its two partitions' clock pins, the
middle of their pin edges. The column's own registers and clock gates hang on
a register tap, a trunk buffer beside the column point, behind a short chain
of trunk buffers. The tool builds the leaf trees below each tap.

The banks need about 120 ps from their clock pin to their registers at FF.
Their timing view gives 102 to 120 ps early and 129 to 147 ps late. Release 1.0
hung the partitions' pins and the top's registers on one tap and had the
tool balance the leaves to that insertion delay. That put every top register
7 to 10 clock cells below its tap, and because each clock gate's subtree was
built on its own, two registers of different gates shared only the trunk.
The 5% derates then fell on some 280 ps of unshared clock, 10% of it or
about 28 ps between launch and capture on every path between two gates, and hold repair
paid for it on the scan hops and on every path between units.

The chain now takes that delay in the shared part of the tree. The leaf trees
below a tap need only the levels that their fanout asks for (4 to 7 cells),
so two registers of one column share the column point and the chain, and
reconvergence pessimism removal takes back the derates above them. The chain
is two buffers long (the tap included) at columns 0, 2 and 3. Column 1 clocks
both return ports, about 6,800 registers, whose leaf tree is a level deeper,
so its chain has the tap only.

The leaves of a tap are built as one tree, counting each clock gate's own
subtree, so gated and ungated registers of a tap meet within a few ps. The
figures below are from the routed layout at FF, the means taken over the
middle of each register's early and late arrival (``make
bank-input-arrival``), and the cell counts from the clock tree before repair
(``make tfu-clock-report``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sinks
     - clock cells below their tap
     - arrival, ps
     - mean, ps
   * - partition clock pins, on the column points
     - 
     - 125 to 151
     - 
   * - bank registers, the pin plus the view's 102 to 147 ps
     - 
     - 
     - 247 to 254 by copy
   * - top registers (12,154)
     - 4 to 7
     - 221 to 302
     - 259
   * - all registers, flat (59,210)
     - 
     - 
     - 252

The top's registers therefore come about 8 ps after the banks' on average,
where release 1.0 had them 20 to 40 ps later. Tap 1 is the latest, although
its chain is a buffer shorter. Sign-off measures a port budget from the mean
arrival of the level's own registers, and flat timing of the hierarchy from
the mean over all of them, 79% of which are the banks'. The flat mean is
7 ps before the top's own at FF (6 ps at SS), and the reference register
that each picks differs from layout to layout. Hold at the top's core inputs
is therefore repaired against a launch 10 ps before the constraint's. We
set it from flat timing of this tree: repaired with no extra margin, the
demand inputs missed hold in flat timing by 2.5 ps at FF, and with 5 ps by
2.0 ps. With 10 ps flat timing holds: on one layout its worst hold path
at FF was a predictor input at +0.6 ps, and on the release layout it is a
data SRAM input inside a bank at +0.9 ps. Release 1.0 used 15 ps.

Hold at an input port cannot be helped by the tree. The timer takes no
common clock path between a port's reference register and the register that
captures it, so a register at the mean pays its own early-to-late spread (10%
of about 255 ps), 8 ps of uncertainty and its library hold time, less the
input buffer, about 25 to 35 ps at FF. With the 10 ps above, each core input
needs two or three hold buffers, and these are most of what the top keeps.

Every SRAM clock pin hangs on its partition's register tree, each on a
buffer of its own beside a leaf buffer. An SRAM clocked after the flops that
drive it loses hold margin at its inputs, and one clocked before them loses
setup into its address, data and enable. As built, the data SRAMs' clock
pins are among the bank's latest sinks (128 to 135 ps early at FF on the
tree before routing, against 104 ps for the earliest registers), so with the macro's 50 ps hold time the data SRAMs' write
data inputs are the bank's binding hold case: 229 of its 824 hold buffers
sit in front of them, and the worst hold path of the routed bank, +0.9 ps
at FF, ends at one. The tag-to-data path starts at a tag SRAM (117 to 128 ps)
and ends at a data SRAM, which is clocked up to 11 ps later, so the estimate
below, which takes them as equal, holds. ``fabric_clk`` has a small tree at the register block.

Hold budget of the bank's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's functional inputs have a minimum delay of 0 from its mean clock
arrival. In the flat timing of the routed top (``make bank-input-arrival``),
the earliest data reaches a bank's input pins 13.1 ps after that bank's mean
register clock at FF (bank 4, prefetch slot), 22.5 ps for the fill data,
and 33.5 ps at SS. The column stop's flop adds its clock-to-output and driver, and
its tap lies within about 10 ps of the bank's mean. The minimum is
therefore about 13 ps pessimistic. We keep it at 0. A larger minimum would
bind the top's tree to launch every column stop within that margin of the
banks, which no limit holds, and the bank meets its hold-buffer count
without it. The same check fails wherever data reaches a bank input earlier
than the minimum allows, so it holds the budget together with flat timing.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - budget
   * - setup uncertainty
     - 28 ps ``core_clk``, 75 ps ``fabric_clk``
   * - hold uncertainty
     - 8 ps
   * - SRAM derate
     - 10% (typical-only view)
   * - demand and return ports
     - 375 ps outside, both directions
   * - predictor port
     - 470 ps
   * - L2 request and fill ports
     - 515 ps
   * - AHB-Lite and ``fabric_rst_n``
     - 1.25 ns of 2.5 ns
   * - any other port
     - 375 ps in ``func``, 2 ns in ``shift``

A demand input therefore has ``937 - 375 - 28 = 534`` ps to reach its
register, and a ready output the same from its register, which is why both
are registered right at the edge with at most a few gates in front.

Every signal between the two clocks goes through ``tfu_sync`` or is held
data captured after a synchronized request. Those paths get
``set_max_delay 0.937`` ns and ``set_false_path -hold``. The bound keeps
the held data's skew under one ``core_clk`` period, so the data is settled
before the synchronized request arrives two edges later. Hold is meaningless
between asynchronous clocks. The core reset input, which is asynchronous,
gets the same bound.

The tag-to-data path (estimate from the SS views):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ps
   * - period
     - 937
   * - tag SRAM clock to output, 218 + 10%
     - 240
   * - data SRAM setup, 50 + 10%
     - 55
   * - setup uncertainty
     - 28
   * - left, less 5% derate
     - about 585

That holds the XOR and reduction of a 25-bit compare, the way select and the
address mux, with about 70 um of wire, at roughly 20 to 30 ps a stage at SS.
Every other path in the bank stays within about 12 to 15 cell levels.

The partitions' pins are registered on both sides, with the column stop's
registers right below the pin edge. The stop's flop, its driver and a few um
of wire take about 110 ps on the way in, and the wire, an input buffer and the
stop flop's setup about 70 ps on the way out. With 30 ps for a port register
that sits away from the mean clock arrival, the partition gives every signal
port 150 ps outside in both directions, which leaves ``937 - 28 - 150 = 759``
ps inside.

Threshold voltages
------------------

SLVT cells may be at most 32% of the cells at each level, and LVT is free.
Flops and clock cells are LVT. That keeps hold and leakage in check, and it
leaves the flops untouched by the kit update below.

Late kit update and ECO
-----------------------

After sign-off the kit gets an update, applied by a script of ours to a copy
of the installed kit under ``build/``. It bans SLVT flip-flops and latches and
every cell of xp33 drive or less, and raises the wire capacitance per unit
length on M1 to M5 by 10%, in the placement RC and the extraction rules
alike.

The ECO is a script on the frozen routed databases of both levels. The frozen
RTL and flow scripts stay as they are, so make can rebuild those databases.
The ECO swaps each banned cell for an allowed one of the same function,
repairs timing with the new RC and routes the changed nets again. It moves no
macro, pin or outline. Each level then has its own ECO sign-off configuration
on the updated kit, with the same limits and a table of the frozen design,
and a script of ours shows that no banned instance is left.

Because the flops are already LVT, the SLVT ban should touch no flop. The xp33
ban and the extra wire capacitance will cost some setup. The long spine
buses on M4 are the most exposed, while M6 and M7 are unchanged, and the
partitions see the full 10% on every signal layer.

Late kit update
---------------

The update touched no instance of either level, because the frozen flow
already kept every xp cell out of layout and held the flops, latches and
clock gates to LVT. The 10% of extra wire capacitance cost the frozen bank
about 3 ps of setup at SS and no hold, so both frozen databases would have
met timing on the updated kit as they stood (run 18). We still ran the ECO
on copies of them, because the views and the sign-off of each level must
come from the updated kit. It found nothing to swap and nothing to repair
for setup, and its work was hold. The layout's repair aims 5 ps past hold
at FF, and the frozen bank stood at +4.5 ps there, so the bank got 577
hold buffers and the top 731 buffers and 342 resized cells. Only the nets
of those cells were routed again, and every other cell kept its place.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - cells added
     - router markers
     - SLVT share
   * - bank
     - +42.0
     - +7.5
     - 577
     - 0
     - 1.6%
   * - top
     - +43.5
     - +10.1
     - 731
     - 0
     - 11.1%

The slack figures are the layout tool's on its own extraction with the
updated rules (run 18). The bank's outline goal stays open after the ECO,
for the reason it is open in the frozen design, since the ECO keeps the
outline.

In release 1.1 the ECO's hold repair, like the frozen flow's, pads only the
ends under its margin. On the new frozen databases it added one hold buffer
to the bank and none to the top, and routed the bank's touched nets again.
The ECO routes from M2 up, as the top's own fix-up stage does, because with
M1 allowed the router's last pass laid M1 patches on clock pins under their
double-spacing rule and left thousands of spacing faults (run 25).

Derivative with split data SRAMs
--------------------------------

Release 1.1 misses one target, the partition's outline goal, because the
upright 84 um data SRAM makes the core at least 84.24 um high. The
derivative keeps the RTL, the constraints, the clock structure and the scan
order of release 1.1, and builds each data way from two ``fakeram_256x64``
(16.72 x 42.0 um) instead of one ``fakeram_256x128``. The partition can then
take the 2:1 outline that 54% utilization gives. It has 56 SRAMs in all,
seven a bank: four ``fakeram_256x64``, two ``fakeram7_64x28`` and one
``fakeram7_64x21``.

The derivative is built on the updated kit from its first synthesis. No cell
that the kit update bans is used at either level, and M1 to M5 wire
capacitance is 1.1 times the kit's in placement RC, clock tree, repair and
extraction, so it needs no ECO. Its sign-off configurations are
``signoff/tfu_bank_split.toml`` and ``signoff/tfu_split.toml``, and its
build folders are under ``build/split/``. The module names stay ``tfu_bank``
and ``tfu``. The specification's configuration, with its 40 SRAMs, is
unchanged and still builds.

Data SRAM wrapper
~~~~~~~~~~~~~~~~~

The derivative's ``tfu_data_ram`` (``rtl/split/tfu_data_ram.sv``) has the
release's ports and contains two macros, ``u_low`` with bits 63:0 and
``u_high`` with bits 127:64, where release 1.1's wrapper has ``u_macro``.
Its simulation model is ``designs/models/fakeram_256x64.v``, in which a
write replaces the word, as in the other SRAM models. Both halves take the same clock, enable, write
and address, so a read or a write of a way is one access of both macros, in
the same cycle and with the same read latency. Bits 63:0 of a way's word are
texels 0 and 1 of a quad and bits 127:64 are texels 2 and 3, so each half
feeds the conversion of two texels and nothing else.

Bank outline
~~~~~~~~~~~~

Release 1.1's routed bank held 3,712 um2 of standard cells and taps (run 26).
The SRAM area does not change, since two halves have the area of one
256x128 (702.2 um2 each, 3,046 um2 for the seven SRAMs). We expect the cell
area to stay within 100 um2 of release 1.1's, because the logic is the same
and the halves add only the second load on each address and enable bit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - cells and taps, release 1.1 (run 26)
     - 3,712 um2
   * - SRAMs, 4 x 16.72 x 42.0 + 2 x 14.63 x 6.0 + 5.51 x 11.2
     - 3,046 um2
   * - core at 54%
     - 12,515 um2
   * - core chosen, 291 rows x 2,940 sites (158.76 x 78.57 um)
     - 12,474 um2, 54.2%
   * - die with the 0.81 um ring margin
     - 160.38 x 80.19 um, 12,861 um2, 2.000:1
   * - outline goal
     - at most 13,350 um2

The outline is a 2:1 die and the core height is a whole number of rows, so
one row more or less also adds or takes ten sites and moves utilization by
about 0.37 points, and 100 um2 of cells moves it by 0.8 points. The largest
2:1 core within the goal is 296 rows by 2,990 sites (12,904 um2), which at
54% holds at most about 3,920 um2 of cells and taps, 210 um2 more than
release 1.1's.

Bank floorplan
~~~~~~~~~~~~~~

The pins stay on the south edge, which faces the spine, in release 1.1's
groups and order, and may now use the whole edge. At 42 um a half SRAM
leaves 36.6 um of core below it, so all seven SRAMs stand against the north
edge of the core and the south band is logic from end to end.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - SRAM
     - x (um from core west)
     - orientation and pins
   * - way 0, bits 63:0
     - 0
     - MY, pins east
   * - way 1, bits 63:0
     - 27.52
     - R0, pins west, facing way 0 across a 10.8 um channel
   * - tag way 0
     - 49.64
     - MY, pins east into the 20 um tag channel
   * - tag way 1
     - 84.27
     - R0, pins west into the tag channel
   * - reuse table
     - 98.90, against tag way 1
     - MY, pins east, 10.1 um from the next half
   * - way 0, bits 127:64
     - 114.52
     - MY, pins east, facing way 1 across a 10.8 um channel
   * - way 1, bits 127:64
     - 142.04
     - R0, pins west

The halves of one way are apart and the two ways' halves of the same bits
face each other. The read data of a hit goes through the way select and the
FP16 conversion to the return buffer, and the select and conversion of
texels 0 and 1 need only the two low halves, those of texels 2 and 3 only the
two high halves. The west channel therefore holds the low halves' select and
conversion, the east channel the high halves', each next to its 128 read
data pins (64 a half), and the converted quad runs south to the return
buffer near the return pins. The write data of a fill goes to both ways, and
the 64 bits of one half run into one channel for both of its SRAMs.

Each channel is 10.8 um wide, which after the 1.08 um row halo on either
side leaves 8.64 um of rows for the select and conversion of two texels, and
M3 and M5 tracks for the 278 signal pins of its two halves (0.288 um apart
on M4). The tag SRAMs face each other across a 20 um channel that holds the
tag compare, as in release 1.1. The tag compare's result chooses the way,
and the way's address, enable and write go to the two halves' control pins,
which sit at their north ends. The partition routes on M1 to M5, every SRAM
blocks M1 to M4, and M5 is vertical, so no horizontal wire crosses a half.
These nets leave the tag channel southwards, pass under the halves and rise
in the channels: about 127 um to the west channel and 137 um to the east
one, against about 70 um in release 1.1, and about 230 um of wire a net.
This is the one path that the split makes longer. It starts at the B2 flops
and the tag SRAM's output and has the whole cycle less the SRAM's setup, so
we keep the orientation and measure it in the first routed bank. Turning the
halves upside down would bring the control pins south, but it would move
their read pins north, away from the return buffer.

The tag SRAMs' address comes from the demand and prefetch queues near the
pins, as before.

Top floorplan
~~~~~~~~~~~~~

The top's floorplan script sizes everything from the partition's abstract,
so the derivative's top follows from the smaller bank without new settings.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - size
     - value
   * - partition
     - 160.38 x 80.19 um
   * - column pitch, 170.38 um rounded up to the 0.432 um grid
     - 170.64 um
   * - channel
     - 10.26 um (12 at most)
   * - spine, 60 um rounded up to whole rows
     - 60.21 um
   * - die, 2 x 2.16 + 3 x 170.64 + 160.38 by 2 x 2.16 + 2 x 80.19 + 60.21
     - 676.6 x 224.9 um, 3.01:1

The spine carries the same buses as in release 1.1 and keeps its height, so
its track use stays at about 63% west of column 1. The return gather is 33 um
shorter from column 3 to the west edge. The monitor keep-out stays 150 um east
of the die's centre on the spine's centre line, at about (488.3, 112.5) um,
over column 2, with its 25 x 25 um placement blockage and an M1 to M4 routing
blockage over the 15 x 15 um site. Column 2 ends at 503.8 um, so the
blockage stays 3 um clear of the channel east of it. The pins keep their
edges: demand and return west and L2 east at the spine's height, predictor,
AHB, clocks, resets and test south at the central channel.

Power
~~~~~

The drop shares stay at 0.6% in a partition and 2.4% at the top. The
limits give each half 3 mW, since a way's two halves share its 6 mW, but
that is added to each instance's own Liberty power, and every kit SRAM's
view gives the same leakage (0.13 mW) and clock pin energy (about 2.9 mW at
1.067 GHz). Seven SRAMs therefore draw about 36 mW a bank in the drop
analysis against 30 mW for release 1.1's five. A half meets the M4 and M5 ring at its north
end and the rail grid at its south end, where release 1.1's data SRAM met
the ring at both ends. The M5 straps stay 4.32 um apart, about four of each
net over a half, and we check the partition's drop at the first routed bank.

At the top 20% more SRAM power sits on about 13% less area, so the drop over
the banks, 2.28% in release 1.1, is the figure at risk. The M9 straps follow the
column pitch (a quarter pitch is 42.7 um against 45.5) and the M8 straps stay
at 5.4 um, so the grid gets slightly denser with the columns, and we measure
the drop on the first routed top. If it passes 2.4%, the M8 straps over the
banks get denser first, because an M9 strap only helps where the SoC puts
bumps on it.

The M5 mesh in the spine and channels runs at a sixteenth of the column
pitch, 10.665 um, and keeps 0.4 um from every M9 strap. Release 1.1's end
pairs of M9 straps, two 4 um straps 2 um apart, span 10 um and leave no
such offset at this pitch, so the derivative's end pairs close up to the
channel pairs' 1.2 um and stand 5.2 um from the west and 15.6 um from the
east edge of the die.

Updated kit
~~~~~~~~~~~

On the updated kit, release 1.1's ECO databases lost about 3 ps of setup in
the bank and 1.5 ps at the top, and flat timing 12 ps, and kept hold. The
derivative's bank wires are shorter than release 1.1's, so we keep the
release's budgets: the bank's ports at 150 ps, the core and fabric
uncertainties, and the hold margins of the repair. Every xp cell is already
kept out of synthesis and layout, and the flops, latches and clock gates are
LVT, so the ban removes nothing from the cell choice. The synthesis and
layout lists also name every banned cell from the kit update's list.

Clocks and scan
~~~~~~~~~~~~~~~

The bank's tree, the top's trunk with its column points and register taps,
the scan order by clock gate and the chain counts are those of release 1.1.
The bank's clock pin stays at the middle of the pin edge. Each half's clock
pin hangs on the register tree like release 1.1's data SRAMs, so a bank has
four such pins at its north edge instead of two.
