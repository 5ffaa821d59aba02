Bank, whole sign-off run passes
===============================

With the denser straps over the tag and reuse SRAMs (run 5) and the RTL's
assertions held off until the reset has acted, the bank was given two more
whole sign-off runs on the same layout. The first, with ``--record``, failed
only on three rows of the open-items list that no longer covered a failure
(gatesim, ir, record). Those rows were removed, and the second run ended in
``SIGNOFF PASS tfu_bank: 28 passed`` (excerpt in
``excerpts/006-tfu_bank-signoff-pass.txt``).

=========================  ==========  ===========
figure                     run 4       this run
=========================  ==========  ===========
setup slack at SS          +70.0 ps    +50.8 ps
hold slack at FF           +4.6 ps     +4.5 ps
IR drop, VDD / VSS         0.70/0.81%  0.35/0.38%
gatesim                    fail        pass
cell area                  3,956 um2   3,902 um2
power                      34.70 mW    34.77 mW
checks passed              23          28
=========================  ==========  ===========

Six checks had nothing to judge: frozen, antenna (the kit has no antenna
rules), rebuilt, levels, goals and faults. The SRAMs' timing and power come
from typical-only views, so slack next to them and the drop are estimates,
and the drc deck covered 36 of the die's 162 windows. The partition's
utilization (48.8% by the flow's count) stays short of 54%, which sign-off
does not judge and the open-items list carries.
