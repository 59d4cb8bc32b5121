B0 headroom on the routed layout
================================

B0 keeps the frozen RTL, so a path that misses 889 ps by more than timing ECO rounds can recover has to be fixed in the RTL before the last A0 layout.
``make raise-read`` (``flow/stages/raise_read.tcl``) read the final database of :doc:`11-second-pass` with its extracted wires at 889 ps.
The SDC was read with ``CLK_PERIOD_PS = 889``, so the port budgets keep their shares of the period and the AXI clock is 1,778 ps.
The setup uncertainty stays at 27.78 ps (55.56 ps on ``clk_axi``), as the specification's limits give it for both steppings.
Only setup at SS was read, because hold does not depend on the period.
The run took 2 minutes with 4 threads.

From ``build/kerf_epc/raise_read/reports/groups_889.txt``::

   group                    worst_ps     tns_ps  failing   <100ps
   input to register           -60.8     -114.7        2       66
   register to output            8.9        0.0        0     1007
   register to register        -23.6     -381.3       41     2745
   into macros                 -19.8     -146.1       10      259
   out of macros                82.5        0.0        0        4
   input to output              >100        0.0        0        0

   -60.8  input to register     fab_rx_valid -> u_fabric_ingress/u_ingress_gate/u_cell/ENA
   -53.9  input to register     fab_rx_valid -> u_fabric_ingress/u_skid_gate/u_cell/ENA
   -23.6  register to register  u_lookup_port/lookup_top[8]$_SDFF_PN0_/QN -> u_tag_allocator/tags_busy[6]$_SDFF_PN0_/D
   -21.7  register to register  u_fabric_ingress/skid_valid$_SDFF_PN0_/QN -> u_fabric_ingress/ingress_data[946]$_DFF_P_/D
   -19.9  register to register  u_fabric_ingress/ingress_data[640]$_DFF_P_/QN -> u_unpacker/count_orphan[2]$_SDFF_PN0_/D
   -19.8  into macros           u_unpacker/line_number[0][0]$_DFFE_PP_/QN -> u_data_buffer/g_bank[0].u_ram_low/u_macro/wd_in[164]
   -14.0  register to register  u_tag_allocator/tag_free[197]$_SDFF_PN1_/QN -> u_slot_former/head_host[12]$_DFF_P_/D

   setup wns_ps -60.8 tns_ps -642.1 failing_endpoints 53

Decisions
---------

The two enables of the ingress and skid clock gates miss by 54 to 61 ps, behind the 78 ps delay cell that hold repair put on ``fab_rx_valid``.
Both gates sit near the root of the tree, so their clock pins see the edge at 140 ps, against the mean register arrival of 289 ps that the port delays count from.
Their enables therefore have the least time of any input path, and the ICG takes another 44 ps of setup.
This is fixed in the RTL at commit ``afc126b``: the gates now open from registered state only, so ``fab_rx_valid`` reaches no clock-gate enable.
The ingress gate opens whenever the ingress register is free, and the skid gate whenever the skid is empty and the ingress register is held.
A register that opens without a load takes whatever is on the pins while its valid flag stays low, and nothing reads it then.
Latency and the interface are unchanged, so no pipeline stage was added and no new review was needed.

Every other group misses by 24 ps at most.
These are register paths of 6 to 10 cells (the tag loop from ``lookup_top`` to ``tags_busy``, the skid select that fans out to 1,024 ingress bits, and the line number that selects data-buffer write data).
Threshold swaps to SLVT, sizing and buffering of the high-fanout selects recover that within the 3% of cells that a B0 round may change, as :doc:`06-b0-sizing-check` found on the placement for misses of the same size.
They are left to the B0 rounds, and the RTL gets no other change.

Not read here: hold, the test modes, and the FF corner at 889 ps.
