B1: counter clear by functional ECO on the B0 database
======================================================

A review of the 1.0 interface found that the five error counters hold at 65,535 and clear only on a core reset.
Once a counter has saturated it carries no information, and a core reset drops traffic and voids every tag, so software could neither read rates nor re-arm a counter on a running port.
B1 clears a counter on an AXI write to its address (Interface, Counter clear (B1)).
It is built as a taped-out block is changed: the RTL change is a patch on a copy of the tree, and the layout change is an ECO on the routed database of B0 round 1, with no synthesis, placement or clock tree synthesis of the block.

The change
----------

eco/b1/control_registers.patch registers each clear on ``clk_axi`` (five ``clear_request`` flops) and marks the second core cycle of the AXI cycle with one ``clear_taken`` flop on ``clk``.
A counter then adds its step to 0 in place of its value for one core cycle.
``make b1-synth`` runs the project's synthesis script on the patched tree, which gives 72,293 cells against 72,145 for the frozen RTL, and that netlist is ``files.synth`` of signoff/kerf_epc_b1.toml.

eco/b1/eco.tcl builds the same function in the B0 database:

* a decode of the counter addresses from the AXI inputs behind their port buffers, the request flops on the ``clk_axi`` leaf of ``response_valid``, and the taken flop on the ``clk`` leaf of ``no_credit_count[0]``;
* at each of the 80 counter flops' D pins, an AO22 (step bits) or AND2 (other bits) that takes the step or 0 while a clear is taken, and the old next state otherwise;
* the six flops stitched into the chains of their neighbours, so chain 0 grows from 703 to 708 flops and chain 4 from 702 to 703, and a stitching record traced from the new database for the scan shift simulation.

The change is made at D because the probe of the B0 netlist found that 68 of the 256 loads on the counters' QN nets (inverters and hold cells) feed both the next-state logic and the read multiplexer.
Every old cell is locked while the 114 new cells are legalized, and only the 228 nets whose pins changed lose their wires and are routed again.

.. list-table:: Cells added (build/b1/eco/changes.txt, written by eco/b1/eco.tcl)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``AND2x2``
     - 70
     - 69 counter bits above the step's width, and the taken flop's D
   * - ``AO22x1``
     - 11
     - counter bits within the step's width
   * - ``SDFHx1``
     - 6
     - ``clear_request[4:0]`` and ``clear_taken``
   * - ``NOR2x1``, ``OR2x4``
     - 6 and 5
     - each counter's clear and keep terms, and the low address bits
   * - ``INVx1``, ``AND4x1``, ``AND4x2``, ``AND5x1``, ``NOR3x1``, ``NAND2x1``
     - 5, 5, 1, 2, 2 and 1
     - the address decode, the request inputs and the taken terms

The ECO and its views
---------------------

``make b1-eco THREADS=8`` on the B0 round-1 database, from build/b1/eco/eco.log::

   flow:    21 s  core reset from u_control_registers/net8881 (45 counter loads), AXI reset from rst_axi_sync_n
   flow:    21 s  leaf clknet_2_0__leaf_clk_axi now has 23 sinks
   flow:    21 s  leaf clknet_leaf_139_clk_regs now has 21 sinks
   flow:    21 s  added 114 cells and 114 nets, rewired 82 nets
   flow:    23 s  legalized 114 new cells with 81059 cells locked
   flow:    24 s  chain lengths 708 702 702 702 703 702 702 702 702 702 702 702 702 702 702 702
   flow:    24 s  global route (eco): no overflow
   [INFO DRT-0199]   Number of violations = 324.
   [INFO DRT-0199]   Number of violations = 0.
   flow:   876 s  detailed route left 0 violations

The detailed route took 14 minutes and passed through 324, 41, 40 and 1 violations to 0.
The finish and model stages of A0, pointed at build/b1, then wrote the views and the timing models.

The first layout gave each new gate and its output net one name, which a Verilog netlist cannot hold.
Sign-off's Yosys read of that netlist stopped (``Cannot add cell \u_control_registers/b1_address_n_2 because a signal with the same name was already created``), so equiv, rtl, structure, crossings, frozen, power and IR could not run, and 108 nets read as having no parasitics.
The gates now carry ``_cell``, and the same ECO, rerun, gave the same route.
After the sign-off, the scan tracing of eco/b1/eco.tcl and the picture drawing were merged with their twins, and the ECO was run again: the DEF, the netlist, the stitching record and the SPEF came out the same.

Hold at FF, read with the FF Liberty alone as sign-off reads it, was +5.8 ps (the B0 figure), and the counters' D pins had 26 ps or more, so no hold cell was added.
The finish stage had reported -10.7 ps at ``lookup_error_count[0]``, on a path from a ``clear_request`` flop on ``clk_axi``, and that figure is not the layout's.
The finish stage loads both corners in one session, and there the divided ``clk_axi`` takes a latency that mixes the two corners, so a path between ``clk_axi`` and ``clk`` reads a hold slack that neither corner has.
The two leaves that gained sinks are lightly loaded: their clock pins read at most 22.7 ps of slew at SS before the ECO and 25.8 ps after, against the worst clock pin of the block, 59.9 ps at TT on a packer leaf that the ECO does not touch.

Sign-off
--------

``make b1-signoff RECORD=1 THREADS=8`` ran the whole sign-off of kerf_epc_b1 and then its own checks::

   PASS  frozen       7 of 7 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        15 of 15 items passed, 747 s
   PASS  gatesim      24 of 24 items passed, 1245 s
   PASS  clocks       18 of 18 items passed, 1579 s
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  rtl          7 of 7 items passed, 1799 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerf_epc_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   b1: own checks exit status 0
   b1: PASS, with every own check

The run took 31 minutes, and the own checks 6 more.

.. list-table:: B0 round 1 (run 16) against B1 (this run), sign-off figures at 889 ps
   :header-rows: 1

   * - Figure
     - B0
     - B1
   * - setup WNS, TNS
     - +6.4 ps, 0
     - +6.3 ps, 0
   * - hold WNS, every mode at SS, TT and FF
     - +5.8 ps
     - +5.8 ps
   * - clock-pin slew at TT (at most 60 ps)
     - 59.9 ps
     - 59.9 ps
   * - port registers from the mean arrival at SS
     - -28.4 ps
     - -28.5 ps
   * - clock sinks, port registers
     - 11,243 and 2,287
     - 11,249 and 2,292
   * - power at TT, ``test=workload``
     - 104.28 mW
     - 104.29 mW
   * - static IR drop, VDD and VSS
     - 1.94% and 2.35%
     - 1.94% and 2.35%
   * - standard cells, cell area
     - 81,064, 11,170 um2
     - 81,178, 11,182 um2
   * - SLVT share
     - 2.42%
     - 2.42%
   * - cells added, removed, moved, resized, swapped
     - 0, 0, 0, 0 and 1,017 (against A0)
     - 114, 0, 0, 0 and 0 (against B0)
   * - nets routed again (sign-off's count)
     - 0
     - 259
   * - longest scan chain
     - 703
     - 708

Sign-off's frozen check held ports, pins, pin order, outline, placement and the clock tree to the B0 database, with the six new flops excepted from the tree.
Its equiv check proved the layout equal to the patched RTL as synthesized, and rtl compared it with the patched Verilog.

The own checks passed on the B1 database::

   count_changes: added 114 moved 0 resized 0 swapped 0 removed 0 changed 114 bound 810 (1.0% of 81064)
   count_changes: PASS, the round changed 114 cells, within its bound of 810
   count_self_test: PASS, the change count failed the bad round
   xprop: PASS, no control output unknown after reset
   scan_shift: chain lengths 708 702 702 702 703 702 702 702 702 702 702 702 702 702 702 702
   scan_shift: PASS, every chain shifts
   clock_report: skew 56.9 ps (late arrivals 262.6 to 319.6 ps)
   clock_report: largest port-register offset -28.5 ps, 0 over 30 ps
   clock_report: PASS at the slow corner
   clock_report: skew 37.2 ps (late arrivals 167.0 to 204.2 ps)
   clock_report: largest port-register offset -16.7 ps, 0 over 30 ps
   clock_report: PASS at the fast corner
   slvt_share: SLVT 2.42% against the plan's 20% and the cap of 32%

The change count's self-test swapped 811 cells, one over 1% of A0's standard cells, and the count failed it (``count_changes: FAIL, the round changed 811 cells, over its bound of 810``).

The bench
---------

The patched bench keeps 12 runs, because the command allows at most 12, and runs the clear checks in ``test=counters`` (Verification, B1 bench).
On the B0 RTL it fails, as it must: ``fail run/test=counters: BENCH FAIL: edge 842: register 028 read 00000006, expected 00000000``.
A second mutant draw (``--seed 2``) placed one mutant in the clear logic (``clear_now[1]`` stuck at 0), which ``test=counters`` caught, and caught 28 of 30 and 20 of 20 in all.
The default draw placed none there.

What was not checked
--------------------

* The ECO leaves no spare cells, as no revision has them.
* The review's cases CR-6 and CR-7, and a clear at edge R of a core reset with a read at R+1, are not tested (Design review, Review of the B1 counter clear).

.. figure:: pictures/b1_changes.png

   B1's new cells and changed nets on the layout, all in the south-west corner beside the control registers and the AXI pins (``make b1-eco``, eco/b1/picture.tcl).
