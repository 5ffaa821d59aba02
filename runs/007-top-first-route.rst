Top, first route
================

The top was taken from placement through its clock tree, routing, fill and a
GDS with the bank's layout in every copy, on the bank's routed views of run
5.

The core clock enters at the south edge's centre. Twelve trunk buffers,
placed by script from the banks' clock pins, rise up the central channel
and split along the spine to one tap per column, on M6 and M7 at double
width and spacing. The tool builds the leaf trees below the taps, the gated
nets first. Built in one call, the gated registers came out up to 250 ps
late.

=========================  ==========  =====================  ======
figure                     clock tree  global route, before   routed
                                       its repair
=========================  ==========  =====================  ======
cells (no taps or fill)    47,859      47,859                 50,339
cell area (um2)            7,688       7,688                  7,926
setup WNS at SS (ps)       +12.6       +17.4                  +27.0
hold WNS at FF (ps)        +6.2        -8.6                   +0.8
overflow                   --          none                   --
router DRC markers         --          --                     0
=========================  ==========  =====================  ======

The repair after global route added about 2,470 hold buffers.

Three faults came up on the way. The plan's widened 3.2 um M8 straps broke
M8's 2.0 um width limit and shorted the channel rails' via stacks (1,344
markers), so M8 stays at 1.6 um. The M9 via stacks in the spine walled off
routing tracks and left 35 markers until cells were kept out from under
them. And the router's crosstalk repair put 18,135 buffers on nets over the
partitions, which no limit asks for, so it is turned off.

Sign-off's layout subset on the routed top (excerpt in
``excerpts/007-tfu-layout-subset.txt``) passed slack, electrical, clocks,
placement and routing: setup +54.4 ps at SS, hold +1.1 ps at FF, 50.6 ps of
clock skew and 23.4 ps of port skew. It times the banks by their Liberty
views. Hold at FF has almost no margin, bought with about 10,000 hold
buffers, because the leaf trees are deep to match the banks' insertion
delay of about 200 ps. Moving that delay into the shared trunk is the next
change to try.

Not run: the top's whole sign-off run, so its IR drop, DRC, LVS,
equivalence and gate-level simulation are not judged. The merged GDS has not
been checked.
