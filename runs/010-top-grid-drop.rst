Top, power grid for the 2.4% drop
=================================

Run 9 read 3.53% on VDD and 3.45% on VSS at the banks against 2.4%. M8 and
M9 have 0.4 ohm a square in the sign-off extraction, so the 1.6 um quarter
straps on M9 and the 1.6 um M8 straps at a 10.8 um pitch carried the banks'
278 mW poorly. The quarter straps went to 4 um like the channel pairs, and
M8 over the banks to 1.7 um at a 5.4 um pitch (the long-run spacing of wide
M8 is 1.0 um, and its width limit 2.0 um).

The same run's DRC sample found the grid's via stacks too wide on M6 and M7
(623 M6.W.2 and 2,401 M7.W.2 markers, pads over 0.64 um across the layer's
direction), so the stacks from the rails to M9 and from the banks' M5 straps
to M8 are held to four cuts that way.

With the banks at 2.28%, the worst rows were the spine's own. The map of the
first check showed two causes. At the east end the VSS rails ran 56 um from
the last VSS strap (2,125 cells over 2.4%, worst 3.59%). At the centre, rows
between the channel's VDD strap and the next one, 52 um apart, reached 2.56%
while the rows beside them stayed under 0.5%. One more M9 strap at each end of
the die, on the quarter pattern, and M5 straps every 11.4 um that tie the
rails into a mesh mended both.

Three side effects needed a fix before the layout routed clean:

- The wider straps put 732 spine taps under the placement blockages beside
  them. Removed, they left 2,105 cells up to 47.5 um from a tap (30
  allowed); they now move to the blockage's west edge.
- The grid generator dropped the VSS channel straps of channels 1 and 2
  where a VDD M5 strap lay under them. The M5 offset is now chosen clear of
  every M9 strap, and the grid script fails if an M9 strap goes missing.
- An M5 strap running up to bank 0's pin edge left a short on M6 beside its
  pins. The M5 straps now stop 2 um short of the pin edges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - VDD drop
     - VSS drop
     - worst at
   * - run 9 grid
     - 3.53%
     - 3.45%
     - banks
   * - 4 um M9, dense M8
     - 2.56%
     - 3.59%
     - spine centre, east end
   * - with end straps and M5 mesh
     - 2.28%
     - 2.16%
     - banks

The last layout routed with no router marker, +27.8 ps setup at SS and
+7.0 ps hold at FF in the flow's timing, and passed flat timing. The drop
figures come from ``signoff run --only ir,placement,rebuilt``; the whole run
that followed is run 11.
