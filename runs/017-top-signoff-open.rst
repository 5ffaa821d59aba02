Top, whole sign-off run with every well tied
============================================

The layout of run 16's fix (taps split to both edges of each blockage, the
bank's tap master) was given a whole run with ``--record`` and eight cores.
It took 31 minutes beside other jobs and ended SIGNOFF OPEN with 29 checks
passed (excerpt in ``excerpts/017-tfu-signoff-open.txt``). LVS passes all
seven items, wells among them, so the ``tool:`` row is gone. The one open
item is ``levels``: the bank's own run is OPEN on its outline goal, which
has its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 17
   * - setup, func SS (ps)
     - +27.2
     - +39.0
   * - hold, func FF (ps)
     - +7.1
     - +7.1
   * - IR drop VDD / VSS
     - 2.28% / 2.16%
     - 2.28% / 2.16%
   * - power (mW)
     - 298.5
     - 298.6
   * - placed cells
     - 52,074
     - 52,517
   * - cell area (um2)
     - 8,120
     - 8,183
   * - LVS wells
     - 1,585 n-wells open
     - pass

DRC passed on the command's default draw of 351 of 1,752 windows. The other
windows are covered only as far as the extra draws of run 15 reach. The
extra taps moved the placement a little, and setup came out 11.8 ps better
at SS, which is within what a new placement gives.
