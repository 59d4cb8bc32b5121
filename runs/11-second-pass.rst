Second full pass, from the floorplan to the final layout
========================================================

The fixes of :doc:`10-first-signoff` change the floorplan, the clock trunk rule and the grid, so ``make final`` built the layout again from the floorplan with 8 threads, on the netlist of commit ``72ccbd1``.
The scripts are those of commit ``f4960df``.
The repair stage ran with the scripts of ``f5fc0ad`` plus the AXI fix that skips unread inputs, which is in ``f4960df``.
Placement took 12 minutes, the clock tree 6, routing 53, the repair stage 111 with two full routes, the threshold swaps 3 and the final stage 5.

From the stage logs::

   check_floorplan: 14 passed, 0 failed
   timing 926: setup wns_ps -2.2 tns_ps -4.2 failing_endpoints 2 hold_wns_ps -12.0        (placement, ideal clocks)
   timing 926: setup wns_ps 0.1 tns_ps 0.0 failing_endpoints 0 hold_wns_ps 9.2           (clock tree)
   timing 926: setup wns_ps 1.4 tns_ps 0.0 failing_endpoints 0 hold_wns_ps 10.0          (global route)
   [INFO DRT-0199]   Number of violations = 0.                                           (detailed route)
   timing round0: setup wns_ps -11.8 tns_ps -44.4 failing_endpoints 7 hold_wns_ps 5.0    (extracted)
   timing round1: setup wns_ps -16.8 tns_ps -24.6 failing_endpoints 2 hold_wns_ps 0.8
   timing round2: setup wns_ps -63.8 tns_ps -129.6 failing_endpoints 3 hold_wns_ps 4.0
   flow:   151 s  setup -42.3 ps, hold 4.0 ps, 24 pins over the slew limit              (threshold swaps)
   timing 926: setup wns_ps -42.3 tns_ps -77.7 failing_endpoints 2 hold_wns_ps 4.0       (final, extracted)

The tag-bank gap removed both M4 violations, and the detailed route ends with none.
The setup margin of 15 ps at global route brought the extracted miss down from -28.2 ps on 249 endpoints (run 09) to -11.8 ps on 7.

Each repair round routes the whole block again, and that moved the worst slack by 5 to 50 ps.
In the second round, hold repair put a delay cell (``HB4xp67``, 78 ps at SS) on ``fab_rx_valid``, whose path to the enables of the ingress clock gates then misses setup by 63.8 ps.
Repair judges setup on the nets that it adds without their wires, so it did not see the cost.
The threshold swaps took that path to -42.3 ps, and they cannot take a delay cell out.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 09
     - This run
   * - Detailed-route violations
     - 2
     - 0
   * - Setup at SS, extracted, before repair
     - -28.2 ps, 249 endpoints
     - -11.8 ps, 7 endpoints
   * - Setup on the final layout
     - -28.2 ps
     - -42.3 ps, 2 endpoints
   * - Hold at SS, final layout
     - +3.4 ps
     - +4.0 ps
   * - SLVT share
     - 1.2%
     - 1.2%

What is left: the two clock-gate enables on ``fab_rx_valid``, and 24 pins just over the 320 ps slew limit.
The next step is an ECO on this routed database that takes the delay cell off ``fab_rx_valid`` and routes only the nets that change, which needs the guide problem of the repair stage solved (a detailed route on a reloaded database left guides that missed the pins of 14,700 nets).
