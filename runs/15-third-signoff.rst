Sign-off of the third final layout
==================================

``make signoff RECORD=1 THREADS=8`` judged the final layout of :doc:`14-third-pass` twice.
The first run failed only routing, DRC, LVS, slack and electrical, and each of them on one item alone: ``nothing fails under the pending row ... remove the row``.
The five rows were taken out of signoff/pending, and the second run, on the same database, gave the verdict below in 25 minutes, followed by the own checks in 10.

From the command's log (second run)::

   PASS  lvs          7 of 7 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 607 s
   PASS  slack        54 of 54 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  ir           2 of 2 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  routing      6 of 6 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  clocks       18 of 18 items passed, 1465 s
   PASS  rtl          7 of 7 items passed, 1483 s
   SIGNOFF PASS kerf_epc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From ``build/signoff/kerf_epc/report.json``::

   setup/func/SS : 0.004579 ns (at least 0), u_lookup_port/lookup_middle[0]$_SDFF_PP0_/QN to u_tag_allocator/tags_busy[7]$_SDFF_PN0_/D
   output_setup/func/SS : 0.010432 ns (at least 0), u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN to host_tx_first
   hold/func/FF : 0.005764 ns (at least 0), u_fabric_ingress/skid_data[579]$_DFF_P_/QN to u_fabric_ingress/skid_data[578]$_DFF_P_/SI
   slew/func/SS : 0 pins over; worst u_unpacker/_22429_/A2 0.2645 ns (at most 0.32)
   slew/func/TT : 59.858 ps (at most 60), u_packer/data_select[64]$_DFF_P_/CLK; 0 of 11233 pins over
   port_skew/func/SS/clk : 0.028466 ns (at most 0.0463); 0 of 3295 port registers over
   drop/VDD : 1.8586 % (at most 3)
   drop/VSS : 2.2563 % (at most 3)
   gds/wires : 0 wires, vias or pins of the database are missing from the GDS
   rules : 0 violations
   total : 101 mW on the run test=workload, mode func, corner TT

The own checks that ``make signoff`` ran next (``make own-checks``)::

   clock_report: 11243 sinks, mean arrival 273.7 ps, insertion 319.6 ps at u_header_queue/bypass_slot[87]$_DFF_P_/CLK
   clock_report: skew 56.9 ps (late arrivals 262.6 to 319.6 ps)
   clock_report: largest port-register offset -28.4 ps, 0 over 30 ps
   clock_report: 11243 sinks, mean arrival 173.0 ps, insertion 204.2 ps at u_tag_table/g_bank[0].u_sram/u_macro/clk
   clock_report: skew 37.2 ps (late arrivals 167.0 to 204.2 ps)
   clock_report: largest port-register offset -16.7 ps, 0 over 30 ps
   slvt_share: SLVT 1.17% against the plan's 20% and the cap of 32%
   scan_shift: PASS, every chain shifts
   xprop: PASS, no control output unknown after reset
   signoff: SIGNOFF PASS kerf_epc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: own checks exit status 0
   signoff: PASS, with every own check

A0 is signed off at 926 ps on this database.
The run's 17 figures are in runs/signoff.csv.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 12
     - This run
   * - Setup at SS
     - -43.1 ps, 2 endpoints
     - +4.6 ps
   * - Hold, worst mode and corner
     - met
     - +5.8 ps (FF, scan path)
   * - Pins over the slew limit
     - 22
     - 0
   * - Router's own check, corner spacing
     - 11,585 markers
     - 0
   * - DRC deck markers
     - 20,041
     - 0
   * - Shapes missing from the GDS
     - 15
     - 0
   * - IR drop, VDD and VSS
     - pass
     - 1.86% and 2.26%
   * - Clock insertion and skew at SS (own check)
     - 308.5 ps and 43.5 ps
     - 319.6 ps and 56.9 ps
   * - Power at TT, workload
     - 99.8 mW
     - 101.0 mW

What was not done or stays close to a limit:

* The run judged the database that ``make route`` and ``make final`` built in this checkout from commits ``afc126b`` and ``1089a32``, with 8 threads.
  A ``make signoff`` from a clean checkout, which rebuilds every stage (about three hours), was not run.
* The clock-pin slew at TT is 59.9 ps against 60 ps, and the port-register offset at SS is 28.4 ps against 30 ps.
  The B0 rounds keep the tree as it is, so these margins carry over.
* The formal proof of the tag allocator stays undecided (signoff/pending).
