Workload throughput and the tile address layout
===============================================

The testbench's panning workload sweeps bilinear quads over a band of the eye
buffer with both demand ports busy, L2 latency of 40 to 80 cycles, and the
predictor fed one tile row ahead. The goal is 1.5 quads per cycle.

=====  ==============================================  ===============
run    design and workload                             quads per cycle
=====  ==============================================  ===============
W1     tile x in address bits 9:0, first workload      0.673
W2     same RTL, demands carry reuse hints             1.184
W3     x and y interleaved in address bits 8:0         1.651
=====  ==============================================  ===============

In W1 and W2 the counters showed the cause: 769 demand misses and 677
prefetches for 7,680 demands, far more L2 requests than the band has tiles.
The set index is fixed at tile[8:3], and with tx in the low ten bits every
tile row of a column of tiles mapped to one set of one bank. Two ways then
held two rows, so the prefetched next row evicted rows still in use, and
demands waited on refills while holding their bank's credits.

The fix was in the specification, not the bank: the tile address now
interleaves x and y in its low bits (tile[1:0] = tx[1:0], tile[2] = ty[0],
tile[5:3] = tx[4:2], tile[8:6] = ty[3:1]), so a 4 x 2 block of tiles spans
the eight banks and a 32 x 16 window the sets. The predictor and the
reference model build addresses the same way. W3 passes with 1.651, and every
other run still passes. Not run: the workload on a netlist.
