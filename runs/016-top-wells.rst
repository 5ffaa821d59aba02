Top, the wells item at its cause
================================

The bank places ``TAPCELL_ASAP7_75t_L`` and the top placed
``TAPCELL_ASAP7_75t_R``. The sign-off command takes a cell as a well tap
only if the level's own database places that master, so at the top the
banks' taps were not counted and every bank row that no top tap touched was
reported (1,585 n-wells in run 12). The top now places the bank's master.

The whole run on that layout (``signoff run signoff/tfu.toml --record``,
excerpt in ``excerpts/016-tfu-wells.txt``) passed every other check and
still failed wells, with 233 n-wells. The five that it prints lie at
x = 586.17 um, y = 107.2 to 126.6 um, in the spine. Reading the DEF there,
the rows run in pieces between the placement blockages under the M9 straps
(5 um wide, every 22.7 um), and the piece from 577.31 to 595.03 um held no
tap in any row. The grid stage had moved every tap under a blockage to the
blockage's west edge. The tap columns are 25 um apart, so where both
neighbouring columns fell into blockages, the piece between them lost its
taps. The same happened at 77.2 um and west of the monitor keep-out, whose
taps the floorplan had removed.

The fix is in the layout scripts. A tap under a blockage, or in the
keep-out, is moved to the west edge and a second tap is placed at the east
edge, so each row piece on either side keeps one (732 taps added). A count
of tapless row pieces on the DEF, pairing rows that share a well, went from
249 to none apart from pieces that hold only fill.

.. list-table::
   :header-rows: 1

   * - top layout
     - wells item
     - setup SS (ps)
     - hold FF (ps)
     - cells
   * - run 12, top taps ``_R``
     - 1,585 n-wells without a tap
     - +27.2
     - +7.1
     - 52,074
   * - bank tap master at the top
     - 233
     - +27.2
     - +7.1
     - 52,074
   * - taps split at blockages
     - pass, 7 of 7 items (``--only lvs``)
     - +39.2 (route stage)
     - +7.4 (route stage)
     - 52,517

The new layout's whole run is recorded in run 17.
