Kit update for the ECO
======================

Bochnia-TFU was signed off on the ASAP7 PDK as installed. After sign-off the
kit was updated in two ways, and the ECO of the bank ``tfu_bank`` and the top
``tfu`` must meet the update:

* SLVT flip-flops and latches are banned, and so is every cell whose drive in
  its name is xp33 or less, at any Vt.
* Wire capacitance per unit length on M1 to M5 rises by 10%, in the placement
  RC and in extraction alike.

The scripts here build the updated views from the installed kit and check
the ECO's layout against the update and against the frozen design. They run
on Python alone. Nothing of the kit is committed, and every view is written
under ``build/eco/kit/``.

Scripts
-------

``kit_update.py`` reads the standard-cell Liberty files that the flow reads
(``LIBS_SS``, ``LIBS_TT`` and ``LIBS_FF`` of ``tools/common.mk``, every Vt),
the platform's ``setRC.tcl`` and its extraction rules ``rcx_patterns.rules``.
It writes a copy of each Liberty file under its kit name in ``lib/``, with
every banned cell marked ``dont_use : true ;``, the two RC files with the
M1 to M5 capacitance times 1.1, and ``banned.txt`` with each banned cell and
its class. The SRAM Liberty files are not changed, so they are not copied,
and a configuration keeps reading them from the kit. The script fails if a
class comes out empty or if the RC files lack an M1 to M5 layer or table.
The views are written to a new folder that replaces the old one only after
every step has passed.

``banned_cells.py`` counts the banned instances in each level's DEF by the
same rule, which it imports from ``kit_update.py``. It reads each cell's
sequential kind from the kit's TT Liberty, prints a count per class and
level, lists the banned instances, and fails on any of them.

``frozen_compare.py`` compares each level's ECO DEF with its frozen DEF. It
compares the die area, the core outline (the bounding box of the rows, with
the site sizes from the standard-cell LEF), the master, place and orientation
of every component that is not a standard cell (the SRAMs in the bank and the
bank copies at the top), and every pin by name, with each port's shapes
(layer and geometry) and its place. It fails on any difference, and on a
missing pin or macro. Placement status (``FIXED`` or ``PLACED``) is not
compared.

A check fails when it cannot run, for example when a DEF is missing or its
sections are incomplete.

The banned rule
---------------

A cell is banned when its name ends in the kit's Vt suffix and it falls in
one of these classes. The sequential kind comes from the cell's Liberty
group, not from its name.

==================== ======================================================
Class                Rule
==================== ======================================================
``slvt_flop``        SLVT (``_SL``) cell with an ``ff`` group
``slvt_latch``       SLVT cell with a ``latch`` group
``slvt_clock_gate``  SLVT cell with ``clock_gating_integrated_cell``
``drive_xp33``       drive in the name of 0.33 or less (xp33, xp25, xp2)
==================== ======================================================

Note that the SLVT integrated clock gates are banned too. Each one holds a
latch on its enable, so we count them with the latches rather than leave a
latch of the banned kind in the clock tree. A drive is read as a number, so
xp5, xp67 and xp75 stay allowed. An SLVT sequential cell is given its
sequential class even if its drive is also weak.

The RC rule
-----------

In ``setRC.tcl`` the ``set_layer_rc`` capacitance of M1 to M5 is scaled, and
resistance and vias are kept. The platform gives the signal and clock
``set_wire_rc`` values as fitted numbers rather than from a layer. We scale
both, because the bank routes on M2 to M5 only. For the top, which also
routes on M6 and M7, this is slightly pessimistic. The flow sets the clock
wire from M5 after it reads the file, so the clock follows the scaled M5
anyway. Note that the kit's M1 value is a placeholder of 1e-10, so M1 stays
close to zero in placement.

In ``rcx_patterns.rules`` each table row holds a spacing, a coupling
capacitance, a fringe capacitance and a resistance. Both capacitance columns
are scaled in every table of a wire on M1 to M5, that is every table whose
``Metal N`` header has N from 1 to 5. The other layer in the header (the
plane above or below, or the diagonal neighbour) does not decide. For
example ``Metal 5 UNDER 6`` is scaled and ``Metal 6 OVER 5`` is not. The
``RESOVER`` tables hold resistance against two spacings and no capacitance,
so they are left as they are.

Make targets
------------

``eco-kit`` is redone when the content of the script or of any kit file it
reads changes, and not on a new date alone.

=========================== ===================================================
Target                      What it does
=========================== ===================================================
``eco-kit``                 writes ``build/eco/kit/``
``eco-kit-fault``           runs the script on a Liberty set without the
                            sequential files, a setRC without M3 and rules
                            without the ``Metal 4 UNDER`` tables, each of
                            which must fail with its own message
``eco-banned-check``        counts banned instances in both ECO DEFs
``eco-banned-check-fault``  copies of the frozen bank with one scan flop made
                            SLVT, and with one inverter made xp33, must each
                            fail on that one instance
``eco-frozen-check``        compares both ECO DEFs with the frozen ones
``eco-frozen-check-fault``  copies of the frozen DEFs with one SRAM (bank) or
                            one bank copy (top) shifted by one site must each
                            fail on that macro alone
=========================== ===================================================

The checks read these variables, so they can be pointed at any DEF.

===================== ================================
Variable              Default
===================== ================================
``ECO_BANK_DEF``      ``build/eco/tfu_bank/6_final.def``
``ECO_TOP_DEF``       ``build/eco/tfu/6_final.def``
``FROZEN_BANK_DEF``   ``build/tfu_bank/6_final.def``
``FROZEN_TOP_DEF``    ``build/tfu/6_final.def``
===================== ================================

The updated views are named by ``ECO_LIBS_SS``, ``ECO_LIBS_TT``,
``ECO_LIBS_FF``, ``ECO_SET_RC``, ``ECO_RCX_RULES`` and ``ECO_BANNED`` in
``eco/kit.mk``.

Results
-------

``make eco-kit`` bans 138 cells, marked in each of the three corners (414
marks in 45 Liberty files):

===================== =====
Class                 Cells
===================== =====
``slvt_flop``         17
``slvt_latch``        6
``slvt_clock_gate``   10
``drive_xp33``        105
===================== =====

The same run changed these ``setRC.tcl`` capacitances (per unit length, as
the kit gives them):

============== =========== ===========
Entry          Kit         Updated
============== =========== ===========
M1             1e-10       1.10000E-10
M2             1.84542E-01 2.02996E-01
M3             1.53955E-01 1.69351E-01
M4             1.89434E-01 2.08377E-01
M5             1.71593E-01 1.88752E-01
wire signal    1.73323E-01 1.90655E-01
wire clock     1.44549E-01 1.59004E-01
============== =========== ===========

In ``rcx_patterns.rules`` it scaled 1992 non-zero capacitance values, in the
``OVER``, ``UNDER``, ``DIAGUNDER`` and over-under tables of Metal 1 to 5.

The ECO DEFs do not exist yet, so both checks were run with the frozen DEFs
in the place of the ECO ones::

  make eco-banned-check ECO_BANK_DEF=build/tfu_bank/6_final.def ECO_TOP_DEF=build/tfu/6_final.def
  make eco-frozen-check ECO_BANK_DEF=build/tfu_bank/6_final.def ECO_TOP_DEF=build/tfu/6_final.def

Both passed. The frozen bank has 270969 instances and the frozen top 1033195,
with no banned instance in either. The frozen-against-frozen comparison
covered 5 macros and 766 pins in the bank and 8 bank copies and 1228 pins at
the top. With the default variables both checks fail, because the ECO DEFs
are missing. The four fault targets fail their bad inputs as they must.
