Top, first whole sign-off run
=============================

The routed top of run 7 was given its first whole sign-off run. The checks
that read the layout's timing and structure from the database passed: slack
(42 items), clocks, electrical, corners, sdc, constrained, exceptions,
placement, grid, macros and routing, as did lock, design, bench, coverage,
mutants, size, levels, goals and the bump feed points' rebuilt check, 20 in
all. Three faults of our own stopped the
rest (excerpt in ``excerpts/008-tfu-signoff.txt``).

- The netlist that sign-off writes from the layout could not be read:
  ``Cannot add cell \clock_trunk_east_middle because a signal with the same
  name was already created``. The trunk script names each buffer and its
  output net alike. This stopped rtl, structure, crossings, equiv, power, ir
  and the final netlist's gate-level runs. The fix is to give the trunk's
  nets names of their own.
- parasitics: the 12 trunk nets carry no extracted parasitics at any corner.
  They are routed with a non-default rule on M6 and M7 and need a look at
  how their wires are written to the DEF.
- lvs, gds/cells: the bank cell in the top's GDS is not drawn as in its own
  library, and the south-row copies (MX) are not at their places. The script
  that fills the partitions into the top's GDS must take the bank's own GDS
  cell as it is and place the copies with the database's orientation.

drc failed on the same GDS fault (gds/cells) and on thousands of markers of
M1.A.1, M1.W.1 and M2.A.1 near (222, 153) um, which is where the bank copies
are misplaced in the GDS. They are to be read again once the merge is
fixed. record has no row for the top yet. The run took 26 minutes. The top
is not signed off.
