Bochnia-TFU interface
=====================

The texture fetch unit (TFU) takes quad requests from the texture filter on two
demand ports, prefetches tiles that the reprojection unit predicts, and returns
each quad as FP16 RGBA on the return port of the demand port that asked for it.
Misses go to L2 on one request port and come back as fill beats. This document
gives everything that is visible at the ports and registers. It is written so
that a testbench and a reference model can be built from it alone.

All ports of ``tfu`` are synchronous to ``core_clk`` except the AHB-Lite
registers, which are synchronous to ``fabric_clk``. The two clocks are
asynchronous to each other.

Clocks, resets and test
-----------------------

====================  =====  ======================================================
port                  dir    use
====================  =====  ======================================================
``core_clk``          in     core clock, 1.067 GHz (0.937 ns)
``fabric_clk``        in     register clock, 400 MHz (2.5 ns)
``core_rst_n``        in     core reset, active low, asserted asynchronously
``fabric_rst_n``      in     register reset, active low, asserted asynchronously
``scan_en``           in     scan shift enable, 0 in functional use
``test_mode``         in     1 in scan test, bypasses the core reset synchronizer
``scan_in[58:0]``     in     scan chain inputs, 0 in functional use
``scan_out[58:0]``    out    scan chain outputs
====================  =====  ======================================================

Chains 0 to 47 belong to the banks, six each (bank ``b`` has chains ``6b`` to
``6b+5``). Chains 48 to 57 hold the top's ``core_clk`` flops and chain 58 its
``fabric_clk`` flops.

Valid/ready ports
-----------------

Every stream port uses the same handshake. A transfer takes place at a rising
edge of ``core_clk`` where both ``valid`` and ``ready`` are high. Once
``valid`` is high it stays high, with ``data`` unchanged, until the transfer.
``ready`` may rise and fall at any time and never depends combinationally on
``valid`` of the same port. The unit follows these rules on its outputs
(return, L2 request) and relies on them at its inputs (demand, predictor, L2
fill).

Demand ports
~~~~~~~~~~~~

``demand0_valid``, ``demand0_ready``, ``demand0_data[55:0]`` and the same for
``demand1_``. Each transfer asks for one 2x2 quad of one 4x4 tile.

===========  =====  ==========================================================
field        bits   meaning
===========  =====  ==========================================================
tag          7:0    returned with the quad on the same port's return port
tile         41:8   tile address (a tile is 64 bytes of RGBA8)
quad         43:42  quad within the tile: bit 42 is x, bit 43 is y
swap_rb      44     1: exchange the red and blue channels (BGRA8 surfaces)
alpha_one    45     1: return alpha as 1.0 (RGBX8 surfaces)
reuse        55:46  predicted distance to the tile's next use, in predictor
                    records; 0 takes the register ``HIT_REUSE`` instead
===========  =====  ==========================================================

Tags must be unique among the requests that are outstanding on one port. The
same tag may be outstanding on both ports at once.

Return ports
~~~~~~~~~~~~

``return0_valid``, ``return0_ready``, ``return0_data[255:0]``,
``return0_tag[7:0]``, and the same for ``return1_``. Every accepted demand on
port ``p`` returns exactly one quad on return port ``p``, with its tag. Returns
may come in any order, within a port and between ports.

``return_data`` holds the four texels of the quad, each 64 bits. Texel ``k``
is at bits ``64k+63:64k``, where ``k = 2*j + i`` for the texel at
``(2*qx + i, 2*qy + j)`` of the tile. Each texel holds R at bits 15:0, G at
31:16, B at 47:32 and A at 63:48, as IEEE half-precision values. A channel
stored as the 8-bit value ``v`` returns the half-precision value nearest to
``v / 255``, ties to even, so 0 gives ``0x0000`` and 255 gives ``0x3C00``.
With ``swap_rb`` the R and B results are exchanged, and with ``alpha_one`` A
is ``0x3C00``.

The data returned is the tile's content as L2 delivered it in the fill that
made the tile valid. A demand never returns texels of another tile.

Predictor port
~~~~~~~~~~~~~~

``predictor_valid``, ``predictor_ready``, ``predictor_data[63:0]``, one record
per transfer.

===========  =====  ==========================================================
field        bits   meaning
===========  =====  ==========================================================
box_x        11:0   texel x of the footprint box's top-left corner, last frame
box_y        23:12  texel y of the same corner
width        25:24  box width in tiles, minus one (1 to 4 tiles)
height       27:26  box height in tiles, minus one (1 to 4 tiles)
mip          31:28  mip level; the coordinates are texels of this level
motion_x     39:32  motion in x, texels, two's complement
motion_y     47:40  motion in y, texels, two's complement
reuse        57:48  predicted distance to the next use of these tiles, in
                    records
surface      63:58  surface number
===========  =====  ==========================================================

The unit shifts the corner by the motion, modulo 4096 in each axis, and takes
the tile that holds the shifted corner, ``tx0 = (box_x + motion_x) mod 4096 >>
2`` and ``ty0`` alike. It prefetches the ``(width+1) * (height+1)`` tiles
``tx0 + a`` and ``ty0 + b`` (modulo 1024) for ``a`` up to ``width`` and ``b``
up to ``height``. The tile address of tile ``(tx, ty)`` is::

    tile[33:30] = SURFACE.base     tile[29:24] = surface    tile[23:20] = mip
    tile[19:14] = ty[9:4]          tile[13:9]  = tx[9:5]
    tile[8:6]   = ty[3:1]          tile[5:3]   = tx[4:2]
    tile[2]     = ty[0]            tile[1:0]   = tx[1:0]

The low bits interleave x and y so that a block of 4 x 2 neighbouring tiles
falls into eight different banks, and a window of 32 x 16 tiles into different
sets of each bank. A layout with x alone in the low bits would map every tile
row of a column of tiles into one set. Demands use the same layout, but the unit never decodes a demand's address
beyond the bank hash below. Prefetches are advisory: the unit may drop any of
them, and a prefetch never changes returned data. With ``CTRL.prefetch``
clear, records are accepted and dropped. Records accepted before a change of
``CTRL.prefetch`` or ``SURFACE.base`` may still make prefetches, with the old
or the new base. Every accepted record advances the banks' record count, on
which the reuse distances are based.

L2 request port
~~~~~~~~~~~~~~~

``l2_request_valid``, ``l2_request_ready``, ``l2_request_data[39:0]``.
Bits 33:0 are the tile address and bits 39:34 the miss ID, ``{bank, entry}``
with the bank in bits 39:37. At most eight misses per bank are outstanding, and
an ID is not reused until both beats of its fill have been accepted.

L2 fill port
~~~~~~~~~~~~

``l2_fill_valid``, ``l2_fill_ready``, ``l2_fill_data[255:0]``,
``l2_fill_id[5:0]``. L2 answers every request with two beats carrying the
request's ID. Beat 0 holds bytes 0 to 31 of the tile and beat 1 bytes 32 to
63, byte ``n`` at bits ``8n+7:8n``. Within a tile, texel ``(x, y)`` is at bytes
``16y + 4x`` to ``16y + 4x + 3``, R first. Beat 0 of an ID comes before its
beat 1. Beats of different IDs may come in any order and may interleave. A
beat whose ID has no outstanding miss is accepted and dropped.

AHB-Lite registers
------------------

=====================  =====  ==================================================
port                   dir    use
=====================  =====  ==================================================
``ahb_hsel``           in     slave select
``ahb_haddr[7:0]``     in     byte address; bits 1:0 are ignored
``ahb_htrans[1:0]``    in     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``         in     1 for a write
``ahb_hsize[2:0]``     in     transfer size; every access acts on the whole word
``ahb_hwdata[31:0]``   in     write data, in the data phase
``ahb_hready``         in     the previous transfer is complete
``ahb_hreadyout``      out    this slave's transfer is complete
``ahb_hrdata[31:0]``   out    read data
``ahb_hresp``          out    always 0 (OKAY)
=====================  =====  ==================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Reads of unmapped addresses return 0 and writes to them are ignored.

=======  ==============  ====  =======  ======================================
address  name            type  reset    fields
=======  ==============  ====  =======  ======================================
0x00     CTRL            RW    0x3      [0] demand: demand ports open;
                                        [1] prefetch: records make prefetches;
                                        [3:2] hash: bank hash selection
0x04     HIT_REUSE       RW    0x10     [9:0] reuse distance set by a demand
                                        whose own reuse field is 0
0x08     SURFACE         RW    0x0      [3:0] base: tile address bits 33:30
                                        of prefetches
0x0C     COMMAND         WO    --       [0] invalidate: write 1 to drop every
                                        cached tile; reads return 0
0x10     STATUS          RO    --       [0] core_reset: the core is in reset;
                                        [1] busy: a configuration change is
                                        not yet in effect; [2] zero_read: the
                                        last counter read found the core in
                                        reset and returned 0
0x20     HITS            RO    0        demand lookups that found their tile
0x24     MISSES          RO    0        L2 requests made for demands
0x28     PREFETCHES      RO    0        L2 requests made for prefetches
0x2C     DROPS           RO    0        prefetches dropped
0x30     REPLAYS         RO    0        demands sent to wait for a fill or
                                        a victim
0x34     PARITY          RO    0        tag parity errors
0x38     STALLS          RO    0        cycles with a demand port's valid
                                        high and ready low, per port
=======  ==============  ====  =======  ======================================

Bits outside the fields read 0, and writes to them are ignored. Counters are
32 bits, count ``core_clk`` events, wrap, and are cleared only by the core
reset. Every returned quad counts once in HITS, and every L2 request counts
once in MISSES or PREFETCHES.

The register values live in the fabric domain. A write to CTRL, HIT_REUSE,
SURFACE or COMMAND starts a transfer of the whole configuration to the core,
and STATUS.busy reads 1 until the core has put it into effect. A write that
arrives while a transfer is in progress waits (``ahb_hreadyout`` low) until the
previous one is in effect. A counter read waits while the core takes a
snapshot of the counter and hands it over, a few ``fabric_clk`` cycles.

The core puts a new configuration into effect as follows. Enables and
HIT_REUSE take effect at once. A change of ``CTRL.hash`` or a write of
``COMMAND.invalidate`` goes through a drain. The core closes the demand and
predictor ports and waits until every accepted demand has returned its quad,
every miss and prefetch has finished, and the unit has then been quiet for 15
cycles in a row. It then tells every bank to invalidate its tags, switches the
hash and reopens the ports in the next cycle, while the banks are still
invalidating (64 cycles, one set per cycle). A bank finishes its invalidation
before it looks up any demand or prefetch that arrives after the reopening,
because the invalidation reaches it first and goes ahead of every lookup.
Software therefore needs no drain of its own, and STATUS.busy reading 0 means
that no tile cached before the write can be returned.

The quiet stretch starts over whenever the unit has work again. Fill beats are
taken throughout a drain, and a beat whose ID has no outstanding miss is
dropped as at any other time. If it reaches its bank before the stretch is
over, the stretch starts again, so a stream of such beats keeps the ports
closed until it stops. A beat that arrives later is dropped while the banks
invalidate. In the aliasing run, 48 stray beats that start one to four cycles
after the ports close keep them closed for 172 to 174 cycles. A prefetch that hits in the last
cycles of a drain ends it in the same way as a demand, and the tiles it found
are invalidated with the rest.

The bank of a tile is ``tile[2:0]`` XOR a fold of the tag bits, chosen by
``CTRL.hash``:

====  ===================================================================
hash  fold
====  ===================================================================
0     0
1     ``tile[11:9]``
2     ``tile[11:9] ^ tile[14:12]``
3     XOR of ``tile[3k+11:3k+9]`` for k = 0 to 7
====  ===================================================================

Within a bank the set is ``tile[8:3]`` and the stored tag ``tile[33:9]``. Each
bank holds 64 sets of two ways, 128 tiles.

Where requests meet
-------------------

=============================================  ==============================
case                                           outcome
=============================================  ==============================
two demands to one bank in one cycle           both are accepted; their
                                               returns come in either order
demand and prefetch to one tile                the demand is served first;
                                               either may make the L2 request
demand to a tile that is being filled          no second L2 request; the
                                               demand returns once the fill
                                               is complete
several demands to one missing tile            one L2 request; every demand
                                               returns the filled data
fill beat and read on one way                  the fill is written first, the
                                               read is not lost
demand miss in a set whose tiles other         the miss is served in bounded
demands keep using                             time
eight misses outstanding in a bank             further misses wait for a free
                                               miss entry, in bounded time
hash change or invalidate under traffic        accepted demands complete with
                                               correct data; the ports reopen
                                               when STATUS.busy falls
invalidate during the tag sweep after a core   waits for the sweep and for the
reset                                          ports to open, then drains and
                                               invalidates again (see Resets)
counter read while the core is in reset        returns 0 at once and sets
                                               STATUS.zero_read
register write during a transfer               waits until the transfer is in
                                               effect
=============================================  ==============================

Performance
-----------

With no contention, a demand that hits returns its quad 9 ``core_clk`` cycles
after it was accepted: the transfer edge of the demand is edge 0 and
``return_valid`` is sampled high at edge 9. The bound is 11. Peak throughput is
two quads per cycle, and a panning eye-buffer workload sustains at least 1.5
with L2 answering within 40 to 80 ``core_clk`` cycles of a request.

Both figures hold across banks. One bank returns less than a quad per cycle,
because its eight demand credits and the return stop's two-entry buffer
limit it, so a back-to-back stream of hits into one bank is contention. A
testbench probe outside the listed runs sent back-to-back hits from one port
into one cached tile. Bursts of up to 6 kept the bound, the 7th and 8th hit
took 12 cycles and the 9th and 10th 13, and 24 quads took 35 cycles. The
races run holds bursts of 2 to 4 hits to the bound.

With a slower L2 the panning rate falls below 1.5, because a bank's eight miss
entries bound the misses in flight and a prefetch that finds none free is
dropped. A panning run gave 1.42 to 1.56 quads per cycle with L2 answering in
60 to 110 cycles, and 1.05 to 1.26 with 100 to 150.

Resets
------

Each reset is asserted asynchronously and removed synchronously to its own
clock. ``fabric_rst_n`` is released within 1.25 ns of a ``fabric_clk`` edge,
like the AHB-Lite inputs. Both clocks must run while either reset is
asserted.

================  ===============================  ===========================
reset             minimum length                   effect
================  ===============================  ===========================
``core_rst_n``    16 ``core_clk`` cycles and 4     cancels every demand, miss,
                  ``fabric_clk`` cycles            prefetch and return in
                                                   flight, clears the counters
``fabric_rst_n``  4 ``fabric_clk`` cycles and 16   sets the registers to their
                  ``core_clk`` cycles              reset values
================  ===============================  ===========================

No port accepts a transfer while the logic behind it is in reset. From the
third ``core_clk`` edge after ``core_rst_n`` falls until the core is ready
again, ``demand*_ready``, ``predictor_ready`` and ``l2_fill_ready`` are low,
and ``return*_valid`` and ``l2_request_valid`` are low. A transfer at the
first two edges is cancelled like any other in flight. After the core reset
ends, the core asks the register block for the whole configuration,
invalidates every tag, and then opens the demand and predictor ports.
``l2_fill_ready`` rises first.

The demand, return and L2 partners of the unit are in the core reset domain.
They drop whatever was outstanding when the reset was asserted: returns that
were owed are not sent, and L2 must not deliver fill beats for requests made
before the reset. A beat of a request made before the reset that arrives
anyway is dropped, provided it arrives before the demand and predictor ports
reopen (at least 64 cycles after the reset ends, while every bank sweeps its
tags). Later, its ID may belong to a new miss whose data it would replace.

Unlike a drain, the sweep after a core reset keeps the ports closed until every
bank has finished it and the unit has been quiet for 15 cycles. A write of
COMMAND.invalidate never restarts or shortens this sweep. A write taken while
STATUS.core_reset reads 1 completes at once and has no further effect, because
the sweep covers it. A write taken after STATUS.core_reset has fallen, while
the sweep runs, waits (``ahb_hreadyout`` low) until the configuration that the
core asked for is in effect, and is then carried out as a drain of its own.
The demand ports therefore open twice after such a reset, briefly and then for
good. Demands taken in the first opening complete before the second. In the
core_reset run the write waited 31 ``fabric_clk`` cycles and the ports were
closed for 17 cycles between the two openings.

A fabric reset alone leaves traffic running. The register block returns to its
reset values and sends them to the core, which puts them into effect as for a
write, with a drain and invalidation if the hash changes. During the fabric
reset ``ahb_hreadyout`` is high and no transfer is taken. A transfer in the
first ``fabric_clk`` cycle after the release is taken. A write there may take
wait states, and the core receives the reset values and then the written
configuration. A fabric reset may cancel a COMMAND.invalidate that STATUS.busy
has not yet confirmed, so software writes it again after the reset.

While the core is in reset, a counter read completes at once with 0 and sets
STATUS.zero_read, and a configuration write updates the register alone. The
core receives it with the whole configuration when it leaves reset.
STATUS.busy reads 0 while STATUS.core_reset reads 1, and 1 from the fall of
STATUS.core_reset until the configuration is in effect and the ports have
opened.

Integration rules
-----------------

- Write COMMAND.invalidate after a buffer that the unit may have cached is
  rewritten, and wait for STATUS.busy to read 0 before the new content is
  sampled.
- Change CTRL.hash only when a short stop of both demand ports is acceptable.
- Keep each tag unique per port among outstanding demands.
