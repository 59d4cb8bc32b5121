Compact derivative: routed layout
=================================

This run built the compact derivative from B1's netlist to its final views with the scripts of commit ``cbc9269``, eight threads a stage.
Against run 30 it changes two settings, both from the congestion report of run 30: the south pin row starts 22 um east of the core's corner instead of 2 um, clear of the fabric ingress column, and the global router keeps 15% of each layer's tracks for detailed routing instead of 25%.
The outline, the macros, the grid and the clock-tree settings are those of run 29.

Before run 32 started, the global route of run 30's clock-tree database with the 15% setting alone overflowed by 1,682 tracks after five iterations, against 8,763 with 25%, and every one of them lay between 6 and 24 um from the west edge in the south, where the AXI, reset and test logic stood.
Moving that row was the second change.

Placement read
--------------

From ``build/compact/read/reports/summary.txt``::

   layer    resource     demand    usage overflow
   M2         593011     235858   39.77%        0
   M3         796806     453073   56.86%        0
   M4         624694     203622   32.60%        0
   M5         689043     278461   40.41%        0
   M6         579926      51362    8.86%        0
   M7         553565      66440   12.00%        0
   Total     3837045    1288816   33.59%        0

   cells 71892 area_um2 9921.6 taps 3585 utilization_pct 65.7 slvt_pct 0.0

   group                    worst_ps     tns_ps  failing   <100ps
   input to register            -1.9       -1.9        1       51
   register to output           39.7        0.0        0     1022
   register to register          8.6        0.0        0      852

   fabric inputs: worst slack -1.9 ps, fab_rx_first -> u_fabric_ingress/ingress_has_header$_DFF_P_/D

Usage reads lower than in run 29 because each layer now offers 85% of its tracks to the router instead of 75%.
Legalization lengthened the wires by 3.5% (622,332 um to 644,280 um of HPWL), against 4.8% in run 29.

.. figure:: pictures/compact_placement_congestion_run32.png

   Global-route congestion of the placement of run 32.

Clock tree and first global route
---------------------------------

The clock-tree stage inserted 5,934 hold buffers at 7,091 endpoints and ended at -43.4 ps of setup at 889 ps (run 30: -117.3 ps).
The route stage's first global route had no overflow after 84 s, where run 30's had not converged after 55 minutes::

   M2              592284        247750           41.83%             0 /  0 /  0
   M3              796806        481693           60.45%             0 /  0 /  0
   M4              624694        227165           36.36%             0 /  0 /  0
   M5              689043        298620           43.34%             0 /  0 /  0
   M6              579926         66396           11.45%             0 /  0 /  0
   M7              553565         81410           14.71%             0 /  0 /  0
   Total          3836318       1403034           36.57%             0 /  0 /  0

Repair on global-route wires took setup from -69.7 ps to +5.2 ps and hold to +10.0 ps, with 281 hold buffers, and the repaired design routed globally with no overflow at 36.8%.
Detailed routing took 52 minutes and ended with no violation, against A0's 47 minutes.

Repair in ECO rounds
--------------------

Extraction read -59.6 ps of setup and 101 pins over the slew limit on the routed layout.
From ``build/compact/repair/reports/rounds.txt``::

   round 1: 1134 s, 235 cells changed or added, 0 removed, 451 nets routed again, setup -33.0 ps, hold -3.3 ps, 0 slew pins, 0 nets with violations
   round 2: 1074 s, 14 cells changed or added, 0 removed, 43 nets routed again, setup -68.1 ps, hold 6.2 ps, 0 slew pins, 0 nets with violations
   round 3: 1047 s, 16 cells changed or added, 0 removed, 46 nets routed again, setup -114.5 ps, hold 6.2 ps, 0 slew pins, 0 nets with violations

Rounds 2 and 3 made setup worse.
Each changed a few cells on the reset fan-out from the core reset synchronizer to the host egress outputs, and the extracted wires of the rerouted nets came out slower than the estimate that repair had judged them by.
The worst path after round 2 runs from ``u_clock_reset/u_core_reset/stage[1]`` through a chain of six buffers of up to 78 loads to a NOR2x1 that gates ``host_tx_data[398]``, whose 138 ps includes the wire to the output buffer on the east edge.
Watched paths that no round touched moved by 13.1 ps at most.

The threshold-swap stage then swapped 205 cells and left setup at -43.9 ps (TNS -0.90 ns, 46 endpoints, all but a few on ``host_tx_data``) and 12 pins over the slew limit.
The final views, GDS and timing models were written from that database, and ``make handoff`` copied them to build/handoff/compact.

.. figure:: pictures/compact_final_layout.png

   Final layout of the compact derivative, run 32.

Sign-off
--------

``make compact-signoff RECORD=1`` ran the whole sign-off of signoff/kerf_epc_compact.toml on this layout, with eight threads::

   FAIL  electrical   16 of 19 items passed, 580 s
           fail slew/func/FF: 12 pins over; worst u_packer/_30470_/B 0.3239 ns (at most 0.32), u_packer/_30487_/B 0.3239 ns (at most 0.32)
   FAIL  slack        53 of 54 items passed, 582 s
           fail output_setup/func/SS: -0.044296 ns (at least 0), u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN to host_tx_data[322]; 47 of 1111 endpoints miss, by 0.9151 ns in all
   SIGNOFF FAIL kerf_epc_compact (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them equivalence to the B1 netlist, LVS, DRC, routing, the grid and IR drop, clocks, gate-level simulation and mutants.
The die goal holds (29,206.7 um2 against 29,296 um2).
Both misses are on one net tree, the reset fan-out that gates the 1,024 host egress outputs, and they stand in signoff/pending.

.. list-table:: Compact derivative against A0 and B1, from each whole sign-off (runs 15, 19 and this run)
   :header-rows: 1

   * - Figure
     - A0 (926 ps)
     - B1 (889 ps)
     - Compact (889 ps)
   * - die area
     - 34,465.7 um2
     - 34,465.7 um2
     - 29,206.7 um2 (84.7%)
   * - utilization at floorplan, and placed and repaired
     - 52.2% and 59.3%
     - 59.4% placed
     - 61.9% and 69.8%
   * - global-route usage after the tree, total and M3
     - 35.5% and 59.7%
     - A0's
     - 36.6% and 60.5% (85% of each layer offered against 75%)
   * - wire length
     - 876,078 um
     - 877,213 um
     - 829,556 um
   * - setup WNS at SS
     - +4.6 ps
     - +6.3 ps
     - -44.3 ps (47 endpoints, TNS -0.92 ns)
   * - hold at FF
     - +5.8 ps
     - +5.8 ps
     - +6.2 ps
   * - clock insertion and skew at SS
     - 273.7 ps mean, 53.9 ps
     - the same
     - 276.2 ps mean, 42.6 ps
   * - largest port-register offset at SS
     - 28.5 ps
     - 28.5 ps
     - 24.5 ps
   * - clock-pin slew at TT
     - 59.9 ps
     - 59.9 ps
     - 37.6 ps
   * - static IR drop, VDD and VSS
     - 1.86% and 2.26%
     - 1.94% and 2.35%
     - 2.14% and 2.25%
   * - power at TT, ``test=workload``, and leakage
     - 101.0 mW and 1.43 mW at 926 ps
     - 104.3 mW and 1.44 mW
     - 104.9 mW and 1.43 mW
   * - placed standard cells
     - 81,064
     - 81,178
     - 80,274
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

The clock tree reached its aims of 55 ps and 25 ps with room: the smaller clusters halved the load on each leaf buffer, and the shorter distances shortened the tree.
The grid read 2.14% and 2.25% against the 2.6% that it was sized for, so the estimate of :doc:`29-compact-placement-read` was about right for VDD and high for VSS.

A parallel try with two more straps
-----------------------------------

The grid estimate on this run's clock-tree database read 3.91% on VDD and 3.53% on VSS, 2.40% and 2.85% once scaled by B1's sign-off, with the worst cells at the row ends just west of the header queue (x = 54 um), which drew their current from a core strap 9 um away.
A second layout with one more M5 strap beside each side of the header queue was built from the same commit to its clock tree, and its estimate read 2.16% and 1.97% (1.33% and 1.59% scaled).
It was stopped in detailed routing for lack of session time, so those two straps are not in the scripts, and the sign-off above shows that this run's grid already meets the limit with room.

What is open
------------

The compact derivative is not signed off.
Its setup and slew misses come from the reset fan-out to the host egress outputs, which the routed repair rounds reworked three times for the worse.
A probe on the final database, with its extracted wires and nothing saved, ran ``repair_design -slew_margin 10``::

   probe: before setup -43.9 ps hold 6.2 ps slew pins 12
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   probe: after repair_design setup 7.3 ps slew pins 0

One buffer on the 78-load net that the threshold swaps had left over the slew limit fixed both misses, judged with estimated wires on the net that it splits.
The next attempt is therefore a routed ECO round of that one repair, with the net routed again and extracted, before the whole sign-off runs again.
``make signoff`` for the five levels has not been run from a clean checkout, and release 1.3 has not been made.

Own checks
----------

``make compact-own-checks`` ran after the sign-off.
Each self-test failed its bad input (a cut reset, a cut chain, a register hung on the clock root, a quarter of the cells in SLVT), and on the compact layout::

   xprop: PASS, no control output unknown after reset
   scan_shift: 16 chains, 702 to 703 flops, 256 pattern bits each
   scan_shift: PASS, every chain shifts
   clock_report: 11249 sinks, mean arrival 276.2 ps, insertion 315.7 ps at u_tag_table/g_bank[0].u_sram/u_macro/clk
   clock_report: skew 47.5 ps (late arrivals 268.2 to 315.7 ps)
   clock_report: largest port-register offset -24.4 ps, 0 over 30 ps
   clock_report: PASS at the slow corner
   clock_report: PASS at the fast corner
   slvt_share: SLVT 1.60% against the plan's 20% and the cap of 32%

The target first ran the floorplan check on the final database, where the fill cells count as placed cells, and failed it at 92.9% against the 75% ceiling.
That was a fault of the target, which now checks the placed database as A0's CI does, and the check then passed 16 of 16 (13 of 13 on the floorplan).
