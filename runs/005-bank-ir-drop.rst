Bank, static drop at the north-edge SRAMs
=========================================

The first whole sign-off run of the routed bank (run 4) failed its IR check
with 0.699% on VDD and 0.805% on VSS against the partition's 0.6% (4.2 mV).
Both worst points were SRAMs on the north edge, the reuse SRAM for VDD and
the east tag SRAM for VSS. No standard cell dropped more than 1.4 mV.

Cause
-----

The analysis takes each SRAM's power as its Liberty figure (about 3 mW for
every size at this clock) plus the allowance in the limits, so 9 mW for a
data SRAM and 4 mW for a tag or reuse SRAM. That is 5.7 mA for a small SRAM,
spread over its M4 supply strips and fed into each strip at its middle. A
strip reaches the M5 straps only where a strap of its net crosses it,
through a two-cut VIA45 of about 5.9 ohm, and the 0.096 um strip itself has
about 5 ohm/um. With straps at 4.32 um per net, the 5.5 um reuse SRAM met one
strap of each net and each tag SRAM three of VDD and four of VSS. The current
report shows it plainly. Every one of the reuse SRAM's 14 VDD strips carries
0.41 mA through the single strap at x = 112.05, after 1.2 um of strip::

    M4,112.0500,79.6800,M4,113.2450,79.6800,4.091e-04
    M4,112.0500,79.6800,M5,112.0500,79.6740,4.091e-04
    M4,112.0500,80.4480,M4,113.2450,80.4480,4.091e-04
    M4,112.0500,80.4480,M5,112.0500,80.4480,4.091e-04

That is 0.41 mA through 6 ohm of strip and 5.9 ohm of via, or 4.9 mV. The
data SRAMs have some 440 such vias a net and dropped under 0.9 mV.

Fix
---

We kept the 4.32 um strap pitch over the logic and added two more sets of
straps in each pitch over the tag and reuse SRAMs, offset by a third and two
thirds of the pitch. Each strip now meets a strap of its net every 1.44 um.
The grid script places them from the SRAMs' positions
(``sram_strap_density`` in the layout settings), so they follow the
floorplan. They are ordinary core straps from ring to ring, so they are
supply pins as well, and the top can join them from M8 as it does the others.
The VIA45 count over each tag SRAM went from 24 to 64 on VDD and from 32 to
72 on VSS, and over the reuse SRAM from 14 to 42 and from 15 to 45.

Before choosing this we estimated the drop by hand as a ladder of strip and
via resistances, which matched run 4 within 0.6 mV and gave 2.48 and 2.62 mV
for the grid we chose, as sign-off later did. A 2.16 um pitch over the
whole core came out at about 0.49%, too close to the 0.5% we aimed for, and
0.312 um straps (five cuts a crossing) at the old pitch at about 0.67%. A
second row of cuts would halve the via resistance, but the grid generator
made one-row arrays on the 0.096 um strips with every option we tried.
None of these three was taken through the flow.

Results
-------

The bank RTL was the same as in run 4 apart from assertions, and synthesis
gave the same netlist. The flow was rerun from the floorplan, and sign-off
was run on the slack, electrical, clocks, placement, routing, grid, macros,
drc, lvs, structure, power and ir checks.

===============================  ==================  ==================
figure                           run 4               this run
===============================  ==================  ==================
drop on VDD                      0.699% (4.89 mV)    0.354% (2.48 mV)
worst VDD point                  reuse SRAM          west tag SRAM
drop on VSS                      0.805% (5.64 mV)    0.375% (2.62 mV)
worst VSS point                  east tag SRAM       east tag SRAM
supply pin shapes (VDD, VSS)     41, 42              53, 54
power, workload at TT            34.70 mW            34.77 mW
setup slack, SS                  +70.0 ps            +50.8 ps
hold slack, FF                   +4.6 ps             +4.5 ps
cells, routed                    23,317              22,932
utilization, flow (routed)       49.2%               48.8%
signal wire                      174,251 um          172,449 um
M5 signal wire                   28,917 um           28,181 um
router markers                   0                   0
drc, judged rules                16 (M4.S.2)         0
drc, unjudged stock markers      14,929              19,385
===============================  ==================  ==================

The sign-off lines for the drop::

    pass drop/VDD 0.35443 % (at most 0.6), 2.48 mV at g_tag[0].u_tag_ram.u_macro (68.545, 82.176)
    pass drop/VSS 0.375 % (at most 0.6), 2.62 mV at g_tag[1].u_tag_ram.u_macro (103.175, 81.792)

The worst setup path moved to the reuse SRAM's read-modify-write loop
(``rd_out[13]`` to ``wd_in[20]``), which runs under the new straps. The
M4.S.2 markers of run 4 are gone with the SRAMs left as black boxes in the
GDS. The worst standard cell is now 1.36 mV, at an SRAM clock buffer on
the top row.

Failed or unchecked
-------------------

The ir check still fails one item, because the open-items list keeps its
row for the bank's drop and a row under which nothing fails must be removed.
The drop items themselves pass.

The unjudged deck markers rose by 4,456, nearly all in V4.M5.AUX.2 and
V2.M3.AUX.2 under the new straps, where each rail crossing gets a via stack.
These rules are broken by the kit's stock blocks too and are not judged,
but they mark where the via stacks crowd. The deck ran on 36 of the die's
162 windows.

The drop is only as good as its inputs. SRAM power is Liberty's figure plus
an allowance, each strip is fed at one point, and the supplies are ideal at
the M5 pins. The top's grid has not been rebuilt on the new abstract, so the
extra pins and the via stacks that M8 drops onto them are untried there.
Not run here: bench, gatesim, equivalence, the rtl check, mutants,
coverage, crossings and the constraint checks, and a whole sign-off run.
