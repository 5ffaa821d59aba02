Derivative with split data SRAMs: first layouts and sign-off
=============================================================

The derivative builds each data way from two ``fakeram_256x64`` and runs
every stage on the updated kit (``make tfu_bank_split-views``, ``make
tfu_split-final``, ``tools/split.mk``). This run took both levels from RTL
to routed views and through whole sign-off runs, at THREADS 4 for the bank
and 8 for the top, with the sign-off command's version 1.6d.

Bank
----

The first floorplan (the plan's, 291 rows by 2,940 sites, every SRAM
against the north edge, the halves of the same bits facing each other
across 10.8 um channels) routed at once without router markers. The
placement picture shows the logic filling the south band and the middle,
with the read select and conversion cells in the two channels, and the
south-west and south-east corners below the outer halves nearly empty.

.. list-table::
   :header-rows: 1

   * - bank
     - release 1.1 (run 26)
     - first route
     - after the SRAM derate fix
   * - die
     - 171.72 x 85.86 um, 14,744 um2
     - 160.38 x 80.19 um, 12,861 um2
     - the same
   * - utilization (routed, floorplan check)
     - 47.5%
     - 54.6%
     - 54.7%
   * - cells, cell area
     - 20,325, 3,712 um2
     - 20,373, 3,714 um2
     - 20,349, 3,724 um2
   * - setup at SS, layout's own extraction
     - +35.8 ps
     - +37.1 ps
     - +24.5 ps
   * - hold at FF
     - +0.9 ps
     - +0.8 ps
     - +2.7 ps
   * - wire length
     - 175,974 um
     - 164,377 um
     - 169,336 um

The first whole sign-off run failed its ``sdc`` item: the bank's constraints
named ``fakeram_256x128`` in the SRAM derate, so the read of both modes
stopped at that line and the halves were timed with the 5% derate instead
of the 10% the kit's typical-only SRAM views need::

  fail read/func: constraints/tfu_bank.sdc:20, constraints/tfu_bank.sdc:21: cell 'fakeram_256x128' not found
  fail derate/func: g_data[0].u_data_ram.u_high, ... derated 5%, with a typical view only (at least 10% each way)

The derate now takes every kit SRAM by pattern. The release's netlists and
layouts came out byte for byte the same with it (below). The derivative's
setup at SS fell from +37.1 to +24.5 ps, as the halves' clock-to-output
grew by the derate.

The tag-to-data path that the review questioned (DR31) is not the worst
path. At FF its worst setup end is ``g_tag[0]`` to the low half's
``ce_in`` with +326 ps, and at SS the worst path of the bank is the reuse
SRAM's read-modify-write (+30.9 ps by the sign-off command).

Top
---

The top's floorplan follows from the bank's abstract: a 676.62 x 224.91 um
die, channels of 10.26 um, the spine at 60.21 um and the monitor site at
(488.31, 112.46) um. Three faults of the scripts showed on the way, each
in a stage that stopped:

- The grid found no M5 offset that keeps 0.4 um from every M9 strap. At a
  sixteenth of the new column pitch (10.665 um) a 10 um end pair blocks
  every offset. The end pairs now close up to 1.2 um and stand at 5.2 and
  15.6 um from the die's edges (settings).
- A tap that the floorplan had moved to the keep-out's edge lay under an M9
  strap's blockage and was split a second time, under the name its first
  split had taken. Split copies now get a free name, and none is placed
  under a hard placement blockage: the next placement had found 42 of them
  inside the keep-out (``DPL-0033``).
- The GDS merge read the platform's LEF files by a relative path from the
  DEF's folder. The derivative's platform folder is now given in full.

The first routed top met timing (+44.1 ps at SS, +6.3 ps at FF) with no
router marker, and its sign-off run passed every timing, DRC, LVS,
function and mutant check, but failed ``ir`` on VSS::

  fail drop/VSS: 2.6693 % (at most 2.4), 18.7 mV at u_bank5 (250.835, 41.577)

VDD came to 2.39%. The drop rose from release 1.1's 2.16% and 2.28% because
each SRAM instance adds its own Liberty power (about 3 mW) to the limits'
figure, so a bank draws about 36 mW of SRAM power against 30 mW, on 13%
less area (DR32). The top's own rows beside the banks dropped at most
2.2 mV and the spine's 8.4 mV, so the loss lay between the banks' pins and
the bumps. M9 may be at most 4 um wide (M9.W.5), and more full-height M9
straps would mean more bumps than the SoC's 50 um plan gives, so each
quarter strap over a partition got a twin of its net 1.2 um east of it,
over the partition rows alone. The pair fits under one 16 um bump pad,
whose feed points then cover both straps, and the twin stays out of the
spine and channels, where the M5 mesh must clear every M9 strap.

Sign-off
--------

``make split-signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=8`` then ran on a
clean clone of commit 6a9b308 in 54 minutes: it rebuilt the derivative from
RTL, signed off both levels with ``--record`` and ran the derivative's own
checks and bad-input cases, and ended ``split-signoff: every step passed``.
Its routed DEFs are those of the working build byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfu_bank_split``
     - ``tfu_split``
   * - verdict
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 30 checks
   * - setup at SS, func
     - +30.9 ps (est.), reuse SRAM read to write
     - +42.1 ps, ``return1_ready`` to a return port clock gate
   * - hold, worst of SS and FF
     - +1.1 ps at FF, fill buffer to a half's write data
     - +6.7 ps at FF, a scan hop in the fill arbiter
   * - static drop VDD, VSS
     - 0.52%, 0.35% (est.)
     - 1.72%, 2.21%
   * - outline
     - 160.38 x 80.19 um, 12,861 um2 (goal 13,350)
     - 676.62 x 224.91 um
   * - power at the workload, TT
     - 41.0 mW
     - 348.3 mW
   * - mutants
     - 30 of 30, control 17 of 20
     - 29 of 30, control 20 of 20
   * - hold buffers
     - 757
     - 2,945
   * - flat timing
     - --
     - setup +24.5 ps at SS, hold +2.7 ps at FF

The survivors are those of release 1.1 (``signoff/pending``). Neither draw
held a half's enable high.

DRC
---

The bank's 12 further seeds (1, 2, 3, 4, 182, 45, 76, 52, 41, 142, 71,
165), drawn with ``make drc-draws-tfu_bank_split`` in two streams at
``DRC_CORES=3``, all passed with no judged marker, 428 to 456 s each. With
the whole run's draw they cover 111 of the bank's 153 squares (73%), against
120 of 162 for release 1.1. Of the 42 unchecked squares, 29 lie over an
SRAM (21 of them with signal wire) and 13 in the logic area, 6 of those
without signal wire in the empty corners below the outer halves.

The top's further seeds were first drawn on the layout of commit 6a9b308.
Seeds 1 and 99 passed, and seed 35 found one judged marker, the fault that
run 11 had found in release 1.0's top::

  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (620.97, 106.25) in tfu; stock blocks have none

The router had left an M1 patch beside a V0 of ``_16798_``. The top's routed
ECO now reroutes that net on M2 and up (``flow/tfu_split/settings.tcl``),
as release 1.0's does for its own net, with no router marker after it
(commit 5ee323c). On that layout, in the working build, the bank was signed
off again with ``--record`` (``SIGNOFF PASS``, 28 checks), and the own checks
passed again with the same figures (``make split-checks``: flat timing +24.5
ps setup at SS and +2.7 ps hold at FF, 2,945 hold buffers at the top). The
top's first whole run on it passed every check but ``levels``::

  fail tfu_bank: no run of its own has judged this GDS; see 'signoff help levels'

because the bank's report then in the working build came from the clean
clone, whose GDS differs from the working build's in bytes. Its second whole
run, after the bank's own run in the working build, and the top's six
further DRC seeds on the new layout were still running when this record was
written, so the new top layout has no sign-off verdict and no further DRC
draw yet (``signoff/pending``).

CI
--

``.ci/run`` on a clean clone of commit eb3a3ac, with an empty HOME and an
empty environment but PATH, failed its new ``ci-split`` step: the top's
early check times the TT corner too, and the step had built the bank's
view at SS only::

  error run: corner TT: there is no file build/split/tfu_bank/abstract/tfu_bank_TT.lib

The step now builds the bank's views at every corner first. On a clean
clone of commit 04087a0 the run passed its seven steps in 34 minutes.

Release 1.1 unchanged
---------------------

Every file of release 1.1's build that this work touched (the bank's
floorplan script and settings hook, the top's setup, configuration, grid
and bump scripts, the bank's constraints and the make includes) was
changed so that release 1.1's values give the old commands. Release 1.1's
levels were rebuilt after each change, synthesis of both levels also from
empty folders, and compared with the release run's build of commit bd77bea
(run 26):

.. list-table::
   :header-rows: 1

   * - file
     - result
   * - ``tfu_bank/1_synth.v``, ``tfu/1_synth.v`` (rebuilt and from empty
       folders)
     - equal byte for byte
   * - ``tfu_bank/6_final.def``, ``.v``, ``.spef``, ``abstract/tfu_bank.lef``
     - equal byte for byte
   * - ``tfu/6_final.def``, ``.v``, ``.spef``, ``abstract/tfu.lef``
     - equal byte for byte
   * - ECO ``tfu_bank/6_final.def``, ``tfu/6_final.def``, ``.v``
     - equal byte for byte
   * - ``tfu/power_sources.toml`` against ``flow/tfu/power_sources.toml``
     - equal byte for byte

The bank's GDS differs from run 26's in 1,592 bytes, and KLayout's layout
compare finds the two equal in every cell and shape. The top's GDS was not
compared that way.
