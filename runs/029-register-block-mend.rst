Register block mend: new top layouts and sign-off of every configuration
=========================================================================

The bench's ``registers`` and ``fabric_reset`` runs gained cases for three
faults of the register block. On the RTL of commit b6bfccd they failed with
6 and 3 errors: a STATUS read in the data phase of a configuration write
read busy 0 (behind writes of CTRL, HIT_REUSE, SURFACE, COMMAND 0 and 1,
and behind a write that waited), a read of 0x3C set STATUS.zero_read in the
core reset and cleared it out of reset, and a HITS read in the first fabric
cycle after a fabric reset returned 0.

Cause and mend
--------------

- The STATUS read data used ``busy``, which counts a configuration write
  only from the cycle after it completes. The read data now also counts
  ``config_write`` while the core is out of reset, as the other registers'
  read data already used their values after the cycle.
- The counter decode took ``haddr[7:5] == 1``, which includes 0x3C. Word 7
  is now left out.
- ``fabric_rst_n`` reached the register block through a one-stage
  synchronizer, so the block was still in reset at the edge that sampled
  the first address phase after the release, and its wait-state, snapshot
  and read-data logic took their reset branches there. The block now takes
  the pin as a synchronous reset, with no synchronizer, and no transfer is
  taken while it is low. The functional and shift constraints time the pin
  as a ``fabric_clk`` input (1.25 ns and 2.0 ns outside), in place of the
  937 ps bound and hold false path, so setup and hold of its release are
  checked at every register it resets. Its ``other`` crossing entry went
  with the synchronizer.

The tops' static crossing waiver of ``u_bank*.return_data`` now names the
32 bits that are constant in the bank (bits 15:14 of each FP16 channel).

After the mend all twelve bench runs passed in the four-state simulator and
in Verilator, for the release RTL and for the derivative's (``make sim``,
``make sim-verilator``, and the same with ``designs/tfu_split.json``), and
``make sim-faults`` caught both bad RTL copies and the X check's fault.

First layouts
-------------

The bank partitions are untouched, and their rebuilt netlists and views came
out as before. Both tops were laid out again. A sign-off run of the release
top with ``--only crossings,constrained,sdc,exceptions,slack`` passed the
crossings (10 of 10, with ``static/u_bank*.return_data[14]`` and the rest
matched) and failed setup by 2.1 ps::

  fail setup/func/SS: -0.002143 ns (at least 0), l2_request_ready to
    u_fill_arbiter.u_request_gate.u_cell/ENA; 1 of 27872 endpoints miss

The request gate's clock comes off the first level of its tap (267 ps at
SS), and the port's budget counts from sign-off's reference register, which
arrived at 451.8 ps against the flow's mean of 427.3 ps. The flow's own
report gave the same path +22.2 ps. Between the input's OR2 and the AO21 in
front of the gate's enable, repair had put a pair of inverters for load
(``rebuffer8677``, ``rebuffer8674``, 34 ps).

A routed repair that aims for 25 ps of setup (``routed_setup_margin``) took
the top to +23.3 ps by the flow and could gain nothing on that path
(RSZ-0062). The routed ECO now moves the AO21's input onto the OR2's output
(``eco_moved_loads``), which gave +26.7 ps by the flow. The derivative's top
was above the new margin at +36.6 ps and came out unchanged.

.. list-table::
   :header-rows: 1

   * - release top, setup at SS
     - flow
     - sign-off
   * - first layout
     - +22.2 ps
     - -2.1 ps
   * - routed repair at 25 ps
     - +23.3 ps
     - not run
   * - routed ECO move
     - +26.7 ps
     - see below

The whole run's DRC of that layout then found one V0.M1.AUX.3 marker at
(375.81, 90.31) um, an M1 patch of ``_29056_`` beside a V0, of the kind
that runs 11 and 28 met. The routed ECO now reroutes that net on M2 and up
(``eco_reroute_nets``) after the move.

Sign-off
--------

Every configuration was signed off with ``--record`` in one build folder,
so that each top's ``levels`` item read its bank's report of the same
build. The banks' layouts are those of runs 26 and 28 and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ps)
     - notes
   * - ``tfu_bank``
     - OPEN, outline goal alone (27 passed)
     - +42.0 (est.), +4.4
     - as run 26
   * - ``tfu_bank_eco``
     - OPEN, outline goal alone (28 passed)
     - +38.7 (est.), +3.6
     - as run 26
   * - ``tfu_bank_split``
     - PASS (28 passed)
     - +30.9 (est.), +1.1
     - as run 28
   * - ``tfu_split``
     - PASS (30 passed)
     - +38.1, +6.8
     - IR 1.72% VDD, 2.21% VSS; power 349.2 mW
   * - ``tfu``
     - OPEN, levels alone (29 passed)
     - +3.4, +7.3
     - IR 2.28% VDD, 2.16% VSS; power 297.6 mW
   * - ``tfu_eco``
     - OPEN, levels alone (30 passed)
     - +1.1, +7.2
     - ``frozen`` passes (0 changes of logic, ports, pins, pin order, outline); power 298.4 mW

The own checks passed on the same build: ``make own-checks`` (scan shift of
every chain, SLVT 0.5% and 6.2%, flat timing +22.6 ps setup and +0.9 ps
hold, bank input arrival, latency 9 cycles), ``make eco-checks`` (no banned
cell, frozen outlines, macros, pins and abstracts, flat timing +16.7 and
+5.2 ps), ``make split-checks`` (utilization 54.7%, SLVT 1.0% and 10.4%,
flat timing +24.5 and +2.7 ps), ``make tfu-check``, ``make tfu_bank-check``,
the X check on the routed netlists, and every bad-input case of
``own-faults``, ``eco-faults``, ``sim-faults`` and ``split-faults``.

Hold buffers by ``scripts/hold_buffers.py``: release top 2,405 (2,223 in
run 26), ECO top none more, derivative top 2,379 (2,945 in run 28); banks
824, 825 and 757 as before.

DRC draws
---------

The derivative's top had its whole run's draw and further seeds 1, 2, 99
and 273, all clean, which check 695 of its 1,564 squares (44%). Of the 869
unchecked squares, 752 lie over a partition (236 of them with top-level
signal wire), 70 in the spine and 47 in the channels. Seeds 35 and 116, also clean, brought it to 820 squares (52%), with 744 unchecked: 650 over a partition (209 with signal wire), 51 in the spine and 43 in the channels. The
release tops' new layouts had only their whole runs' draws.

Memory
------

Two top-level sign-off runs side by side with two DRC draws filled the
machine's 47 GB, and the kernel stopped the derivative's survivor proof
(``yosys exited with -9``), so its one survivor was not tried for
equivalence, and the same happened at the release tops. The bars do not
rest on those proofs. A second whole run of the release top, started beside
the derivative's, was stopped for memory and run again after it.
