Top, spine height at the global route
=====================================

The plan set the spine at 60 um, rounded up to 60.21 um of whole rows, for
about 1,374 wires west of column 1 (DR9), and left the final height to the
first global route. The global route of the layout in run 12 settles it.

.. image:: pictures/tfu-congestion.png
   :width: 640
   :alt: global-route usage of the top, banks outlined, spine across the middle

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (global route, spine 60.21 um)
     - value
   * - gcells over capacity
     - 0 of 1266 x 414
   * - gcells over 90%
     - 25
   * - fullest gcell
     - 0.92
   * - crowded gcell edges in the report
     - 4
   * - overflow
     - none

The crowded places are where the plan expected them: the spine west of
column 1, where the demand and return buses of both ports run side by side,
and the monitor keep-out (the square east of column 2), which blocks M1 to
M4. Both stay under capacity, and the detailed route closed with no router
marker, so the spine stays at 60.21 um. A lower spine was not tried, because
the keep-out and the west buses already reach 90% in places.
