First sign-off of the final layout
==================================

The layout of :doc:`09-final` (commit ``79a33e4``) was judged by ``signoff run signoff/kerf_epc.toml`` in four parts, each with its own ``--out``: ``--only timing`` (6 cores), ``--only decks``, ``--only layout`` and ``--only logic`` (4 cores each).
The parts took 25, 14, 9 and 6 minutes.
A whole run with 8 cores then gave the same failures in 30 minutes, and also passed the function group: bench 15 of 15 items, coverage, mutants, gatesim 24 of 24 items on the synthesized and final netlists, and the four goals.
Its ``record`` check stopped with an error, because runs/signoff.csv had no row yet.

From the four logs::

   FAIL  slack        50 of 54 items passed, 300 s
           fail setup/func/SS: -0.015798 ns (at least 0), fab_rx_valid to u_fabric_ingress/u_skid_gate/u_cell/ENA; 8 of 23863 endpoints miss, by 0.06969 ns in all
           fail output_setup/func/SS: -0.02716 ns (at least 0), u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN to host_tx_data[27]; 235 of 1111 endpoints miss, by 2.721 ns in all
           fail hold/shift/FF: -0.005519 ns (at least 0), axi_wdata[2] to u_control_registers/cfg_req_limit[2]$_SDFFE_PN0P_/D; 26 of 23859 endpoints miss, by 0.1011 ns in all
           fail hold/capture/FF: -0.005519 ns (at least 0), axi_wdata[2] to u_control_registers/cfg_req_limit[2]$_SDFFE_PN0P_/D; 26 of 23859 endpoints miss, by 0.1011 ns in all
   FAIL  electrical   16 of 19 items passed, 298 s
           fail slew/func/SS: 12 pins over; worst u_packer/place9211/A 0.3547 ns (at most 0.32), u_packer/place9200/A 0.3542 ns (at most 0.32)
   FAIL  clocks       15 of 18 items passed, 1502 s
           fail slew/func/TT: 61.645 ps (at most 60), u_fabric_ingress/ingress_data[63]$_DFF_P_/CLK; 1 of 11233 pins over
   FAIL  drc          3 of 5 items passed, 697 s
           fail rule/M6.W.3: 36 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (53.07, 65.10) in kerf_epc, (53.17, 65.10) in kerf_epc, (52.66, 65.36) in kerf_epc and 33 more; stock blocks have none
           fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (38.80, 210.42) in kerf_epc, (38.80, 210.16) in kerf_epc, (67.28, 76.14) in kerf_epc and 3 more; stock blocks have none
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   FAIL  routing      5 of 6 items passed, 508 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_tag_table/g_bank[1].u_sram/u_macro and u_tag_table/bank_read_data[0] at 10.508 189.144 um, inst:u_tag_table/g_bank[3].u_sram/u_macro and u_tag_table/bank_read_data[64] at 23.846 189.144 um
   FAIL  ir           0 of 2 items passed, 530 s
           fail drop/VDD: 4.2929 % (at most 3), 30 mV at u_header_queue/u_ram_high/u_macro (80.536, 116.784)
           fail drop/VSS: 3.9466 % (at most 3), 27.6 mV at u_header_queue/u_ram_high/u_macro (80.536, 116.4)
   FAIL  structure    4 of 6 items passed, 26 s
           fail constant_output: 9 constant outputs not listed under [[allow]] what = "constant_output": ...
           fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": ...

LVS, equiv, rtl, crossings, size, placement, macros, grid, power, corners, parasitics, sdc, constrained and exceptions passed.
The rtl check proved every compare point but one (``u_control_registers.read_data[26]``), which rests on 20,000 random cycles.
Power on ``test=workload`` is 99.9 mW, 58.7 mW of it in the macros.

Causes and fixes
----------------

*Setup and slew.*
The host outputs are gated with the core reset within the cycle, so the synchronizer's output drives 1,100 gates through a buffer tree.
On extracted wires that tree is 25 ps slower than on global-route estimates, and one of its buffers drives 61 loads with 157 ps of delay.
The route stage now repairs setup with a 15 ps margin, and a new repair stage (``flow/stages/repair.tcl``) repairs slew, setup and hold on the extracted wires and routes the block again.

*Hold in the test modes.*
There the AXI inputs count from the mean arrival of all core registers, which lies 20 ps ahead of the AXI registers at FF.
The flow cannot time a test mode in its own session, because OpenSTA keeps port delays that count from a register pin.
Adding that hold check in func mode did not serve either: with both corners loaded, the AXI clock's fast-corner latency carried the slow corner's delays up to its gate, and the check read -90.7 ps for a path that sign-off gives -5.5 ps.
The repair stage therefore turns the AXI input port buffers into ``HB4xp67`` delay cells, which add about 18 ps at FF.

*DRC on M6 and M7.*
The markers lie on the clock trunk, whose non-default rule doubled the width, and the kit forbids a width that is an even multiple of the minimum.
The rule now doubles the spacing only.

*M4 spacing at the tag banks.*
Banks 0 and 2 abutted banks 1 and 3 below them, and each bank's lowest read-data pin lies 0.048 um above its edge, nearer than the 0.072 um that M4 keeps from the wide obstruction of the bank below.
The banks of a column now stand 2.16 um apart.

*IR drop.*
The worst drop lies at the eastern header register file, and its western twin reads 3.0%.
With M7 to M9 at a 21.6 um pitch, no M7 strap crossed the eastern one, so its current ran along M6 to the next column.
M7, M8 and M9 now have a 10.8 um pitch.

*Structure.*
The unread inputs are write-data bits and strobes above the widest register field, and the constant outputs are the OKAY responses and read-data bits 31 to 27.
They are now listed under ``[[allow]]``, and the check passes 7 of 7 items on this netlist.

*Clock slew.*
One flop's clock pin reads 61.6 ps at TT against ASAP7's 60 ps.
No fix was made for it, and the next full run shows whether the new tree keeps it.

The floorplan, clock and grid changes take effect from the floorplan stage, so the whole layout was built again (:doc:`11-second-pass`).
