Top, unit guides at placement
=============================

The plan puts the return buffers and output registers at the west edge and
the fill arbiter at the east edge. The first top placement held them there
with 140 um guides along each edge, and a trial global route showed the
return buffers' region badly overfull.

=====================  =====================  ==========
figure                 guided (140 um)        unguided
=====================  =====================  ==========
WNS at SS              -94.7 ps               +30.3 ps
global-route wire      2.90 m                 1.26 m
die over capacity      18%                    0.3%
=====================  =====================  ==========

With the guides the 4,800 flops of the west-edge buffers had to squeeze into
the spine's last 140 um while their column buses arrived from the whole
spine, so wires ran back and forth across the guide. Unguided, the placer
puts them west of column 1, next to the column buses that feed them, and the
return ports' output registers still sit at the west pins. The guides were
removed. The spine stays at 60 um because the unguided global route has no
overflow (DR9).

Figures of the kept run: 48,723 placed cells, 7,796 um2, SLVT 3.2%, die
721.656 x 236.25 um, WNS +28.4 ps, TNS 0. The DR10 spine paths had +221.9 ps
(return credits to column 3's stop), +91.1 ps (column 3's bus to the west
return register) and +79.5 ps (fill arbiter to column 0's stop). The worst
path was the bank's return output, 580 ps from clock to pin in the bank's
timing view, because the bank read its return buffer through a mux onto the
pins. A trial global route of this placement, run by hand, gave -19.4 ps on
the column 3 bus path. Not run: clock tree, routing.
