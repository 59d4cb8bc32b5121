B0 round 1: threshold swaps at 889 ps
=====================================

The first B0 round ran on a copy of the signed-off A0 database of :doc:`14-third-pass` (commit ``1089a32`` scripts, sign-off of :doc:`15-third-signoff`).
``make b0-round ROUND=1 THREADS=4`` read that database with the parasitics that sign-off had extracted from it, read the B0 constraints at 889 ps, and swapped LVT logic cells on the failing paths for their SLVT twins.
A swap keeps the cell's outline and pins, so no cell moved and no wire was routed again.
The finish stage then wrote the round's GDS, netlists, LEF and parasitics, and ``make b0-signoff ROUND=1 THREADS=6`` judged it.

From the round's log (``build/b0/round1/round.log``)::

   timing before: setup wns_ps -32.4 tns_ps -1865.9 failing_endpoints 192 hold_wns_ps 5.8
   flow:   231 s  pass 1: 267 endpoints below 5 ps, swapped 967 cells, setup -7.3 ps
   flow:   319 s  pass 2: 3 endpoints below 5 ps, swapped 50 cells, setup 6.4 ps
   flow:   319 s  swapped 1017 cells to SLVT, left 0 candidates for their hold slack
   timing after: setup wns_ps 6.4 tns_ps 0.0 failing_endpoints 0 hold_wns_ps 5.8

Each pass takes the worst path of every endpoint below the 5 ps target and swaps every LVT logic cell on it, except clock gates, hold cells and flops.
A cell whose outputs have less than 10 ps of hold slack is left alone, and none was.
Of the 1,017 swaps, 549 are in the unpacker and 290 in the tag allocator, and most are AO221, buffer, NOR2 and AO21 cells.
The picture shows them in green, in the west half of the block between the fabric pins and the tag banks.

.. image:: pictures/b0_round1_swaps.png
   :width: 300

Two faults of the round script were found on the way and fixed before the run above.
After its swaps the first try read -957 ps in its own session, while a fresh session on the saved database with the same parasitics read +1.9 ps.
The session's timing after ``swapMaster`` was wrong until the parasitics were read again, so the round now reads them again after every pass.
Its figure after that step (+6.4 ps) equals that of the finish stage's fresh extraction and sign-off's.
Both tries also gave the target to ``find_timing_paths -slack_max`` in seconds, while the command takes picoseconds, so they swapped only on failing paths (807 cells, +1.9 ps in a fresh session).

The first whole sign-off of the round passed 27 checks and failed three.
``power`` and ``ir`` failed because the workload ran at the period of design.json::

   fail period/clk: the workload test=workload runs clk at 0.926 ns, and the mode func signs it off at 0.889 ns; pass the bench that period in power.workload

The B0 configuration now passes ``+period_ns=0.889`` to the workload, and ``signoff run --only power,ir`` then passed power.
``record`` failed because runs/signoff.csv had no row for ``kerf_epc_b0`` yet.

The second whole run, ``make b0-signoff ROUND=1 THREADS=6 RECORD=1`` on the same database, took 39 minutes and wrote the 17 figures of ``kerf_epc_b0`` to runs/signoff.csv::

   PASS  power        3 of 3 items passed, 769 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  frozen       5 of 5 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  slack        54 of 54 items passed, 768 s
   PASS  clocks       18 of 18 items passed, 2331 s
   SIGNOFF PASS kerf_epc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   b0 round 1: own checks exit status 0
   b0 round 1: PASS, with every own check

   power total 104.3 mW on the run test=workload +period_ns=0.889, mode func, corner TT
   ir drop/VDD 1.9354 % (at most 3), drop/VSS 2.3497 % (at most 3)

B0 is signed off at 889 ps on this database after one round, so no second round was run.

From the first whole run (``build/signoff/kerf_epc_b0_round1/report.json``)::

   setup/func/SS : 0.006351 ns (at least 0), u_fabric_ingress/ingress_data[897]$_DFF_P_/QN to u_unpacker/owed_lines[2]$_SDFFE_PN0P_/D
   output_setup/func/SS : 0.02735 ns (at least 0), u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN to fab_crd_count[3]
   hold/func/FF : 0.005764 ns (at least 0), u_fabric_ingress/skid_data[579]$_DFF_P_/QN to u_fabric_ingress/skid_data[578]$_DFF_P_/SI
   port_skew/func/SS/clk : 0.028466 ns (at most 0.04445), u_fabric_ingress/skid_data[70]$_DFF_P_/CLK at 0.2453, mean 0.2737; 0 of 3295 port registers over
   slew/func/TT : 59.858 ps (at most 60), u_packer/data_select[64]$_DFF_P_/CLK; 0 of 11233 pins over
   frozen logic : 0 changes (ports, pins, pin_order and outline: 0 changes each)
   equiv registers : 11233 of 11233 registers' next states proved equal to the synthesised netlist
   figures: cells_added 0, cells_removed 0, cells_resized 1017, cells_moved 0, nets_rerouted 0

The own checks and the change count (second run)::

   count_changes: added 0 moved 0 resized 0 swapped 1017 removed 0 changed 1017 bound 2431 (3.0% of 81064)
   count_changes: sign-off frozen figures from A0: cells_added 0, cells_removed 0, cells_resized 1017, cells_moved 0, nets_rerouted 0
   clock_report: 11243 sinks, mean arrival 273.7 ps, insertion 319.6 ps at u_header_queue/bypass_slot[87]$_DFF_P_/CLK
   clock_report: skew 56.9 ps (late arrivals 262.6 to 319.6 ps)
   clock_report: largest port-register offset -28.4 ps, 0 over 30 ps
   slvt_share: 81064 cells, LVT 79102, RVT 0, SLVT 1962
   slvt_share: SLVT 2.42% against the plan's 20% and the cap of 32%
   scan_shift: chain lengths 703 702 702 702 702 702 702 702 702 702 702 702 702 702 702 702
   xprop: PASS, no control output unknown after reset

The round stopped at its target after two passes.
The worst path left at 889 ps runs from ``u_fabric_ingress/ingress_data[897]`` to ``u_unpacker/owed_lines[2]`` with +6.4 ps, so the target, not the budget or the hold guard, limited the round.

Sign-off counts a threshold swap as a resized cell, and the project's count keeps the two apart.
Hold did not move, because the worst hold path is a scan path inside the ingress skid buffer, which holds no swapped cell.
The clock tree was not touched, so insertion, skew and the clock-pin slew at TT (59.9 ps against 60 ps) are those of A0.

.. list-table:: Before and after, at 889 ps
   :header-rows: 1

   * - Figure
     - A0 database
     - Round 1
   * - Setup at SS
     - -32.4 ps, TNS -1.87 ns, 192 endpoints (this round's session)
     - +6.4 ps (sign-off)
   * - Hold at FF
     - +5.8 ps
     - +5.8 ps (sign-off)
   * - SLVT share
     - 1.17%
     - 2.42%
   * - Cells changed
     - 
     - 1,017 swapped, none added, moved or resized
   * - Power at TT, workload at the revision's period
     - 101 mW (926 ps)
     - 104 mW (889 ps)
   * - Static IR drop, VDD and VSS
     - 1.86% and 2.26%
     - 1.94% and 2.35%
