Bochnia-TFU integration notes
=============================

The TFU is delivered as one hard macro, ``tfu``, about 722 x 236 um, and the
GPU places six of them, one beside each texture processor. Inside it eight
copies of the bank partition sit in two rows around a horizontal spine. The
demand and return ports are on the west edge, L2 on the east edge, and the
predictor, AHB-Lite, clocks, resets and test pins on the south edge at its
centre. The ports and registers are specified in "Bochnia-TFU interface", and
the floorplan and timing budgets in "Bochnia-TFU design plan". These notes
add what the SoC must do around the macro.

Ports and budgets
-----------------

Every port is registered inside the macro. The budgets below are the share
of the clock period that the SoC may take outside the macro, on the same
edge, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. The macro meets
its side of each in both sign-off corners.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - outside, in and out
     - notes
   * - ``demand0_*``, ``demand1_*``
     - ``core_clk``
     - 0.375 ns
     - west edge, at the spine's height
   * - ``return0_*``, ``return1_*``
     - ``core_clk``
     - 0.375 ns
     - west edge
   * - ``predictor_*``
     - ``core_clk``
     - 0.470 ns
     - south edge, centre
   * - ``l2_request_*``, ``l2_fill_*``
     - ``core_clk``
     - 0.515 ns
     - east edge
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.25 ns
     - south edge, centre
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 1.25 ns, release only
     - south edge, centre
   * - ``core_rst_n``
     - none
     - asynchronous
     - south edge, centre
   * - test and scan ports
     - ``core_clk``, the last chain ``fabric_clk``
     - 0.375 ns, the tightest core budget
     - south edge, centre
   * - every port in scan shift
     - 10 ns shift clock
     - 2.0 ns
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 0.937 ns
     - a quarter of the LPDDR5X-8533 write clock, the datapath and the
       demand, return, predictor and L2 ports
   * - ``fabric_clk``
     - 2.5 ns
     - the AHB-Lite registers, asynchronous to ``core_clk``
   * - both, in scan shift
     - 10 ns
     -

Both clocks enter on the south edge. The macro synchronizes everything that
crosses between them, so the SoC needs no phase relation. The macro's timing
views give the insertion delay of ``core_clk`` from its pin to the port
registers, which the SoC must balance against its own side of each port.

Resets
------

Each reset may be asserted at any time, asynchronously, but the SoC must
remove it synchronously to its own clock. Inside, the core reset passes a
two-stage synchronizer. The register block takes the fabric reset as a
synchronous reset, so that an AHB-Lite transfer in the first fabric cycle
after the release is taken. The SoC must therefore release ``fabric_rst_n``
within the AHB-Lite budget of 1.25 ns after a ``fabric_clk`` edge, as it
drives the bus, and the macro's timing views time that release. Both clocks
must run for the whole of either reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``fabric_clk`` cycles
     - cancels every demand, miss, prefetch and return in flight and clears
       the counters
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles and 16 ``core_clk`` cycles
     - returns the registers to their reset values, which the core then
       applies

The texture filter, the return sinks and L2 must be in the core reset domain
with the TFU. When ``core_rst_n`` is asserted they drop whatever was
outstanding with the TFU. The filter must not wait for quads that were owed,
and L2 must not deliver fill beats for requests made before the reset. The
reset reaches the TFU's logic through a local register, so its ports can
still complete a transfer at the first two ``core_clk`` edges after
``core_rst_n`` falls. Such a transfer is cancelled like any other in flight,
and L2 must not deliver beats for a request taken at those edges either. A beat
that arrives anyway while the demand and predictor ports are still closed is
accepted and dropped. Once the ports have reopened, a new miss may be given
the same ID, and a late beat would then be written into the new tile. L2
must therefore present any beat of a pre-reset request before the TFU's
``predictor_ready`` or ``demandN_ready`` first rises again, and preferably
none at all.

After the core reset ends, ``l2_fill_ready`` rises first. The demand and
predictor ports open only after the core has fetched its configuration from
the register block and every bank has cleared its tags, which takes about 90
``core_clk`` cycles. The filter simply waits for ``demandN_ready``.

A fabric reset alone leaves traffic running. If the reset values select a
different bank hash from the one in use, the demand ports stop briefly while
the unit drains and invalidates, as described below.

In scan test ``test_mode`` is 1, which bypasses the core reset synchronizer
so that the tester drives both resets directly. It must be 0 in functional use.

Software rules
--------------

The driver must keep three rules. The testbench checks the unit's side of
each.

Invalidate after a buffer is rewritten
  The TFU does not snoop. When the GPU redraws an eye buffer at the same
  addresses, tiles cached from the last frame stay valid. Before the new
  content is sampled, software writes 1 to ``COMMAND.invalidate`` and polls
  ``STATUS`` until ``busy`` reads 0. The unit drains its own traffic first, so
  no separate drain is needed. For example, a frame loop renders the eye
  buffer, writes COMMAND = 0x1, waits for STATUS.busy = 0 and only then lets
  the filter start on it. A fabric reset may cancel an invalidate that
  ``STATUS.busy`` has not yet confirmed, so software writes it again after
  the reset.
Change the hash only when a short stop is acceptable
  A write that changes ``CTRL.hash`` closes both demand ports and the
  predictor port until every accepted demand has returned, every miss has
  been filled and the unit has been quiet for 15 cycles. The ports then
  reopen while the banks clear their tags. The stop lasts about the L2 miss
  latency plus 20 ``core_clk`` cycles, and the cache is cold afterwards. Choose the hash once at start-up where possible.
Keep tags unique per port
  Quads may return in any order, and the filter matches them by tag. A tag
  must not be reused on a port while a demand with that tag is outstanding
  there. The same tag may be outstanding on both ports, because each quad
  returns on its own port.

Process monitor keep-out
------------------------

The SoC's ring-oscillator process monitor goes in a keep-out on the spine's
centre line, 150 um east of the macro's centre. In the routed top the site
is the square from (503.33, 110.63) to (518.33, 125.63) um, measured from the
macro's lower-left corner. The LEF obstructs every layer over the whole
macro, so the site's position is given only here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - area
     - rule
   * - 15 x 15 um keep-out
     - free for the monitor, on M1 to M4. The macro's supply rails and straps
       pass through it, and the monitor may tap them. The macro routes no
       signal below M5 there, while its M5 to M7 wires may cross above.
   * - 25 x 25 um around it
     - no cell of the macro (taps, fill and clock buffers included), so
       nothing switches within 5 um of the monitor. The SoC must place
       nothing else there either.

The floorplan reserves no tracks for the monitor's own signal wires. Their
route out of the macro has to be agreed with the macro's layout before the
top is routed.

Power
-----

The macro has two rails, VDD and VSS. Its LEF gives them as 17 vertical M9
straps each, 4 um wide, across the whole height, with M8 straps below them.
The SoC feeds each rail from bumps every 50 um along those straps, 85 bumps
a rail. The macro's static drop analysis models each bump as its 16 um pad,
five feed points 4 um apart on the strap under it. With those feed points
the macro keeps its own drop within 3% of the supply (0.6% in a partition,
2.4% at the top), and the drop above the bumps is the SoC's. If the bumps
end up elsewhere, the drop must be computed again from the new feed points
(``flow/tfu/power_sources.tcl`` writes them from the grid). Sign-off's
workload run puts the macro at 298.6 mW at ``core_clk`` (run 17), 278 mW
of it in the bank copies.

Routing layers
--------------

Inside the macro, signals use M1 to M5 in the partitions and M1 to M7 in
the spine, and M8 and M9 carry the supply over the whole area. No layer is
left free over the macro, so SoC wires go around it. Over the monitor
keep-out, M1 to M4 are blocked for the macro's signals and left to the
monitor.

Scan
----

The macro has 59 scan chains on ``scan_in[58:0]`` and ``scan_out[58:0]``,
all shifted at 10 ns with ``scan_en`` high. Each chain holds flops of one
clock only, and none holds more than 1,500.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - clock
     - flops
   * - 0 to 47
     - ``core_clk``
     - bank ``b`` on chains ``6b`` to ``6b+5``, about 980 each
   * - 48 to 57
     - ``core_clk``
     - the top's own logic, about 1,206 each
   * - 58
     - ``fabric_clk``
     - the register block, 91

The clock gates pass the clock while ``scan_en`` is high. The synchronizers'
first stages are not scanned. In functional use ``scan_en``, ``test_mode``
and ``scan_in`` must be held at 0. The macro's SDC for shift mode gives
every port 2 ns of the 10 ns.

Hand-off views
--------------

``make`` builds every view from a clean checkout, for the frozen design and
for the ECO alike, under ``build/handoff/frozen/`` and ``build/handoff/eco/``,
a folder for each level. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - ``tfu_bank.gds`` and the whole macro ``tfu.gds``, partitions merged
   * - LEF
     - abstracts of ``tfu_bank`` and ``tfu``, with pins, the supply straps
       and obstructions over the whole area
   * - Liberty
     - timing views of both levels at SS, TT and FF, each written with its
       own corner alone
   * - netlists
     - routed Verilog of ``tfu`` and of ``tfu_bank``
   * - SPEF
     - extracted parasitics of both levels, one set of rules for every corner
   * - SDC
     - constraints of both levels in ``func`` and ``shift`` modes

Kits and databases
------------------

The frozen databases were signed off on the ASAP7 PDK as installed. The ECO
databases were signed off on the late kit update, whose views
``eco/kit_update.py`` writes from the installed kit: SLVT flip-flops, latches
and clock gates and every cell of xp33 drive or less are ``dont_use``, and the
M1 to M5 wire capacitance is 1.1 times the kit's in the placement RC and the
extraction rules. The ECO keeps the frozen outline, pins and macro places, and
its LEF is checked to be the frozen one, so a floorplan made with the frozen
LEF stands. Integration should take the ECO views.

Derivative with split data SRAMs
--------------------------------

A derivative of release 1.1 builds each data way from two ``fakeram_256x64``
(``u_low`` with bits 63:0 and ``u_high`` with bits 127:64, accessed
together), so that the bank can take a 2:1 outline at 54% utilization. Its
RTL, constraints, ports, budgets, clocks, resets and scan are those of
release 1.1, and it is built on the late kit update from its first
synthesis, so it has no frozen database and no ECO. ``make split-handoff``
writes its views under ``build/handoff/split/``. They keep the names
``tfu_bank`` and ``tfu`` and must not share a search path with release
1.1's views.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.1
     - derivative
   * - SRAMs
     - 40, five a bank
     - 56, seven a bank (four ``fakeram_256x64``, two ``fakeram7_64x28``,
       one ``fakeram7_64x21``)
   * - kit
     - installed kit (frozen), late kit update (ECO)
     - late kit update only
   * - bank outline
     - 171.72 x 85.86 um
     - 160.38 x 80.19 um
   * - bank pins, south edge
     - x 21.3 to 151.8 um
     - x 17.8 to 145.9 um
   * - macro outline
     - 721.66 x 236.25 um
     - 676.62 x 224.91 um
   * - west pins (demand, return)
     - y 98.1 to 137.6 um
     - y 90.9 to 131.1 um
   * - east pins (L2)
     - y 105.6 to 134.9 um
     - y 100.3 to 125.6 um
   * - south pins
     - x 325.6 to 360.7 um
     - x 304.0 to 348.8 um
   * - process monitor site
     - centre (510.8, 118.1) um
     - centre (488.3, 112.5) um
   * - bump feed points for the drop
     - ``flow/tfu/power_sources.toml``
     - ``flow/tfu_split/power_sources.toml``

The monitor site stays 150 um east of the macro's centre on the spine's
centre line, and the pin edges, channel width (10.26 um) and spine height
(60.21 um) follow the plan. The pin figures are those of the routed DEFs of
this release's build.

What is open
------------

The README's first paragraph and its list of open items give the sign-off
state of each level. Each level's outline goal and the top's ``levels`` item,
which follows the bank, are open. Every other check of both levels passes on
the frozen and the ECO databases, as the README's figures show.
