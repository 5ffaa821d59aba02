Top, whole sign-off run after the routed ECO
============================================

The layout of run 11 with the routed ECO stage (one net rerouted on M2 and
up) was given a whole run with ``--record``. It took 25 minutes and ended
SIGNOFF OPEN with 29 checks passed and the LVS wells item open on its
``tool:`` row (excerpt in ``excerpts/012-tfu-signoff-open.txt``).

DRC passed on the sign-off command's default draw of 351 windows. Before
the run, the same layout also passed DRC on the draw of ``--seed 2``, so two
draws of the die's 1,752 windows are clean. The ECO changed no timing figure:
setup +27.2 ps at SS, hold +7.1 ps at FF, 2.28% drop on VDD and 2.16% on VSS,
298.5 mW.

What stays open is the wells item, for the reason given in run 11: at this
level the check counts the n-wells inside the bank copies but not their taps.
The bank passes the same item at its own level.
