Repair stage on an A0 layout that meets every bar at round 0
============================================================

Sign-off times shift and capture in sessions of their own, and at FF the AXI inputs missed hold there by 5.5 ps on 26 endpoints while their port buffers were plain buffers (run 10).
The repair stage makes every AXI input port buffer an ``HB4xp67`` delay cell.
Up to commit ``34a8f99`` it did so only inside a repair round, and a round ran only while the extracted layout missed a bar, so a layout that met every bar at round 0 kept its plain buffers and would have failed sign-off only at its end.
Since ``34a8f99`` a round also runs while any AXI input port buffer is not a delay cell, and a round that runs for that reason alone makes the swap without any repair command.
Every layout that the flow had built before took repair rounds anyway, so this run gives the stage a layout that needs none.

Input layout
------------

A copy of A0's repaired database from the clean build of run 33 had the masters of its 35 swapped port buffers set back to ``BUFx2``, the master that the route stage gives them, in one routed round of the library's ``eco_round`` (12 threads).
The other seven AXI inputs drive a hold buffer as their single load, and it is already an ``HB4xp67``.
That layout meets every bar of the repair stage once extracted::

   flow:  1556 s  prepared: setup 4.6 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations

It was saved as the route stage of a scratch build folder, and the stages below ran from the tree of commit ``0f69f1b``, whose repair stage is that of ``34a8f99``, with 8 threads.
The scripts that prepared the copy are scratch work and are not in the tree.

Repair stage
------------

The stage judged round 0, found only the plain buffers, and ran one round that swapped them and ran no repair command (the log has no RSZ line)::

   flow:   297 s  round 1: setup 4.6 ps, hold 5.8 ps, 0 pins over the slew limit, 0 nets with violations
   flow:   323 s  round 1 changed or added 35 cells, removed 0, destroyed the wires of 70 of 70 changed nets
   flow:   323 s  global route (round1): no overflow
   flow:  1961 s  detailed route done
   flow:  2178 s  round 1: 1881 s, 35 cells changed or added, 0 removed, 70 nets routed again, setup 4.6 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations; untouched watched paths 428, slack moved by -93.5 ps at most (u_control_registers/read_valid$_SDFFE_PN0P_/D), -2.1 ps on average
   flow:  2178 s  repaired: setup 4.6 ps, hold 5.8 ps, 0 pins over the slew limit, 0 nets with violations

No plain buffer was left, so the stage's own test of that passed.
The threshold swaps then found nothing to do (``swapped 0 drivers of pins over the slew limit``, setup 4.6 ps, hold 5.8 ps), and the final stage wrote the views.

.. figure:: pictures/axi_delay_cells_run34.png

   The 35 delay cells and their 70 nets, at the south edge under the AXI pins.

Sign-off slack
--------------

``signoff run signoff/kerf_epc.toml --only parasitics,slack`` ran on those views in a checkout whose build folder pointed at the scratch folder::

   PASS  parasitics   3 of 3 items passed, 455 s
   PASS  slack        54 of 54 items passed, 457 s
   figures: period_ns=0.926 setup_slack_ns=0.004579 hold_slack_ns=0.005764

The hold items of the test modes at FF read::

   hold/shift/FF pass 0.005764 ns (at least 0), u_fabric_ingress/skid_data[579]$_DFF_P_/QN to u_fabric_ingress/skid_data[578]$_DFF_P_/SI
   hold/capture/FF pass 0.005764 ns (at least 0), u_fabric_ingress/skid_data[579]$_DFF_P_/QN to u_fabric_ingress/skid_data[578]$_DFF_P_/SI

The AXI inputs were read in the sign-off's own STA sessions for shift and capture at FF, with ``report_checks -from`` each AXI input port after its script.
Both modes give the same figures.

.. list-table:: Hold at FF in shift and capture
   :header-rows: 1

   * - Layout
     - AXI input port buffers
     - Worst AXI input hold (ps)
     - AXI endpoints below 0
     - Worst hold of the mode (ps)
   * - Run 10
     - plain buffers
     - -5.5
     - 26
     - -5.5
   * - This run
     - 35 made delay cells, 7 hold buffers that were delay cells already
     - +19.0 (``axi_bready``), +22.6 next (``axi_wdata[10]``)
     - 0
     - +5.8 (a scan shift path)

What did not run
----------------

- Only the parasitics and slack checks ran. This layout is not a build output, so it was not given the whole sign-off, own checks or hand-off views.
- The copy with plain buffers was judged by the flow's own extraction in func mode only. Its shift and capture hold at FF were not read, and the miss of run 10 stands for it.
