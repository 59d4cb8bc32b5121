Sign-off of the second final layout
===================================

``make signoff RECORD=1 THREADS=8`` judged the final layout of :doc:`11-second-pass` with the whole ``signoff`` run, and then ran the project's own checks.

From the command's log::

   PASS  ir           2 of 2 items passed, 923 s
   FAIL  slack        53 of 54 items passed, 854 s
           fail setup/func/SS: -0.043053 ns (at least 0), fab_rx_valid to u_fabric_ingress/u_ingress_gate/u_cell/ENA; 2 of 23863 endpoints miss, by 0.07927 ns in all
   FAIL  electrical   10 of 19 items passed, 851 s
           fail slew/func/SS: 22 pins over; worst u_data_buffer/g_bank[1].u_ram_high/place5278/A 0.3634 ns (at most 0.32), u_unpacker/_23980_/B2 0.3425 ns (at most 0.32)
   FAIL  routing      5 of 22 items passed, 2010 s
           fail rules/Corner_Spacing/M2: 2021 in .../routing/violations.txt: alloc_class[2] and u_tag_allocator/_11044_ at 41.427 157.041 um, ...
           fail rules/Corner_Spacing/M3: 7272 in .../routing/violations.txt: ...
           fail rules/Corner_Spacing/M4: 2292 in .../routing/violations.txt: ...
   SIGNOFF FAIL kerf_epc (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  lvs          6 of 7 items passed, 329 s
           fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 34.983 um, ...
   FAIL  drc          2 of 8 items passed, 901 s
           fail rule/M2.S.6: 685 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 2018 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 17322 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 15 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
           fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ...

Against :doc:`10-first-signoff`, the fixes held where they were checked.
IR drop now passes on both rails with M7 to M9 at a 10.8 um pitch.
The M6.W.3 and M7.W.3 markers of the trunk are gone, and the hold of the AXI inputs in the test modes and the setup of the host outputs pass at every corner.
Lock, size, structure, design, bench, placement, coverage, equiv, crossings, grid, gatesim (24 of 24 items), power, macros, parasitics, corners, mutants, rtl, exceptions, clocks (18 of 18 items, so the clock-pin slew of run 10 is gone), constrained and sdc passed.

The routing, DRC and LVS failures are new, and they come from the repair stage.
It extracts each round's wires in the session that routed them and saves the database at the end, and extraction drops the router's patches, as the routing stage's own order (save, then extract) already allowed for.
The database and the GDS therefore lack the patch shapes, and the vias and corners that they mended break the M2, M3, M4 and V1 rules.
The fix is to save each round's database before its extraction, and to apply the threshold swaps to a database that was read without extraction.
It was not made in this run, and the next full run must show it.

The setup miss and the slew misses are those of :doc:`11-second-pass`.
Every miss stands in signoff/pending with its figure.
The run took 34 minutes with 8 cores and wrote its 17 figures to runs/signoff.csv, so its ``record`` check was not compared.

The own checks that ``make signoff`` ran next all passed (exit status 0)::

   clock_report: 11243 sinks, mean arrival 269.8 ps, insertion 308.5 ps at u_fabric_ingress/ingress_data[786]$_DFF_P_/CLK
   clock_report: skew 43.5 ps (late arrivals 265.1 to 308.5 ps)
   clock_report: largest port-register offset -22.5 ps, 0 over 30 ps
   clock_report: 11243 sinks, mean arrival 170.7 ps, insertion 201.0 ps at u_tag_table/g_bank[0].u_sram/u_macro/clk
   clock_report: largest port-register offset +15.1 ps, 0 over 30 ps
   slvt_share: SLVT 1.22% against the plan's 20% and the cap of 32%
   scan_shift: PASS, every chain shifts
   xprop: PASS, no control output unknown after reset

The target then ended with ``signoff: FAIL``, because the command did not say SIGNOFF PASS.
