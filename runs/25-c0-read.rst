C0 read: B1 at 833 ps before any round
======================================

C0 asks for the B1 function at 1.2 GHz, with ``clk`` at 833 ps and ``clk_axi`` at 1,666 ps.
Before any round, the signed-off B1 database (:doc:`23-clean-signoff-three-revisions`) was read with the parasitics that B1's sign-off extracted, with the B0 constraints at 833 ps.
The port budgets therefore keep their shares of the period, the setup uncertainty stays at the locked 27.78 ps (55.56 ps on ``clk_axi``), and hold uncertainty is 8 ps.
``eco/c0/read.tcl`` loads one corner a session, setup at SS and hold at FF, so that the divided ``clk_axi`` gets the latency of that corner alone.
``make c0-read`` runs the sessions of this record (scripts at commit ``e7d108d``), each with two or four threads.

Setup and hold
--------------

From ``build/c0/read/summary_*.txt``::

   func_slow_833 setup: wns_ps -49.7 tns_ps -4340.2 failing_endpoints 365
   func_fast_833 hold: wns_ps 5.8 tns_ps 0.0 failing_endpoints 0
   shift_fast_833 hold: wns_ps 7.4 tns_ps 0.0 failing_endpoints 0
   capture_fast_833 hold: wns_ps 5.8 tns_ps 0.0 failing_endpoints 0
   shift_slow_833 setup: wns_ps 4322.4 tns_ps 0.0 failing_endpoints 0
   capture_slow_833 setup: wns_ps 4302.9 tns_ps 0.0 failing_endpoints 0
   func_slow_882 setup: wns_ps -0.7 tns_ps -1.2 failing_endpoints 2
   func_slow_883 setup: wns_ps 0.3 tns_ps 0.0 failing_endpoints 0
   func_slow_884 setup: wns_ps 1.3 tns_ps 0.0 failing_endpoints 0

B1 meets setup unchanged down to 883 ps, and fails at 882 ps.
Hold does not depend on the period here, and is B1's own (+5.8 ps on the ingress skid scan path).

.. list-table:: Failing setup endpoints at 833 ps, SS, by path group
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - register to register
     - -49.7
     - -4,250.4
     - 349
   * - into macros
     - -29.1
     - -80.2
     - 13
   * - input to register
     - -8.4
     - -8.4
     - 1
   * - register to output
     - -0.6
     - -1.1
     - 2
   * - out of macros, input to output, input to macro, macro to output
     - met
     - 0
     - 0

.. list-table:: Failing setup endpoints at 833 ps, SS, by unit of the endpoint
   :header-rows: 1

   * - Unit
     - TNS (ps)
     - Failing endpoints
   * - unpacker
     - -2,446.2
     - 189
   * - control_registers
     - -503.4
     - 77
   * - packer
     - -395.8
     - 26
   * - fabric_ingress
     - -371.8
     - 19
   * - slot_former
     - -279.7
     - 15
   * - tag_allocator
     - -262.0
     - 24
   * - data_buffer (macro inputs)
     - -80.2
     - 13
   * - ports
     - -1.1
     - 2

Worst paths
-----------

The worst path of each failing group (``group_paths_func_slow_833.txt``)::

   register to register: slack -49.7 ps, u_fabric_ingress/ingress_data[897]$_DFF_P_/QN -> u_unpacker/owed_lines[2]$_SDFFE_PN0P_/D
   into macros: slack -29.1 ps, u_unpacker/line_number[0][0]$_DFFE_PP_/QN -> u_data_buffer/g_bank[1].u_ram_low/u_macro/wd_in[0]
   input to register: slack -8.4 ps, fab_rx_first -> u_fabric_ingress/ingress_has_header$_DFF_P_/D
   register to output: slack -0.6 ps, u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN -> fab_crd_count[3]

The register-to-register path is the slot decode of the ingress register into the unpacker's line count, 17 cells, all LVT (INVx1, NAND2x1, AND3x1, NOR2x1, AO221x1, XNOR2x2, OR3x1, AOI21x1, OAI21x1).
It is 665.8 ps of cells and 20.5 ps of wire.
The B0 round left it alone, because it had +6.4 ps at 889 ps.
The path into the data buffer is the line-number select of the unpacker, which two LVT placement buffers (BUFx5 and BUFx3, 74.5 and 77.1 ps) and an AO21x1 (94.5 ps) carry to the macro's write-data pin.
The input path is the fabric's first-flit flag through the ingress slot decode, mostly an OR5x1 (71.5 ps).
The output path is the core reset's synchronizer through buffers and the credit logic to ``fab_crd_count``.

Over the 39 failing pairs of start and end buses in ``worst_paths_func_slow_833.txt``, cells make 92% of the delay and wires 8% (7.4% over the first 20).
The paths are long in levels (9 to 23) rather than in distance, so moving cells or buffering long wires would gain little.
The failing pairs by unit are ``fabric_ingress`` into ``unpacker`` and ``packer``, ``unpacker`` into itself and into ``data_buffer``, ``tag_allocator`` into ``slot_former``, and ``lookup_port`` into ``tag_allocator``.

The tag loop
------------

The one-cycle tag loop that the specification fixes shows as ``lookup_port`` into ``tag_allocator``: the lookup's bank, read in its first cycle, masks the free search of the same cycle.
Its worst path, ``lookup_middle[10]`` to ``tags_busy[7]``, misses by 32.3 ps with 22 cells and 72.1 ps of wire over 188 um.
After the trial below it has +0.3 ps, so it reaches 833 ps by threshold swaps, with nothing to spare.

Threshold swaps
---------------

1,451 cells lie on the failing paths (up to 20 paths for each failing endpoint), and 1,223 of them are LVT logic cells with an SLVT twin.
SLVT is 1,962 of B1's 81,178 standard cells (2.42%), and would be 3.92% with every one of them swapped, against the cap of 32%.

The read also swapped them in its own session, without saving, pass after pass on the worst path of every failing endpoint until none was left, reading the parasitics again after each pass::

   trial pass 1: swapped 1020 cells (1020 in all), setup wns_ps -28.6 tns_ps -285.9
   trial pass 2: swapped 138 cells (1158 in all), setup wns_ps -24.3 tns_ps -95.3
   trial pass 6: swapped 31 cells (1254 in all), setup wns_ps -4.5 tns_ps -4.5
   trial pass 11: swapped 0 cells (1289 in all), setup wns_ps 0.3 tns_ps 0.0
   func_slow_833 trial: 1289 swaps, SLVT 4.00%, setup wns_ps 0.3 tns_ps 0.0 failing_endpoints 0

After the trial the paths nearest to failing are the core reset's synchronizer to ``host_tx_data[24]`` (+0.3 ps, 8 of 11 cells are buffers), the tag loop (+0.3 ps), ``cfg_snp_limit`` to ``u_credit_return/last_snoop`` (+1.2 ps) and ``tag_free[519]`` to ``slot_former/head_host[14]`` (+1.6 ps).

Decision
--------

The failing paths are cell delay, and all but a few of their cells are LVT, so the first round swaps LVT cells to SLVT and moves nothing.
Every failing path reaches 833 ps that way, the tag loop and the path into the data-buffer macros included, so no path needs an RTL change.
The trial used 1,289 swaps, well under the round's bound of 2,435, and leaves SLVT near 4%, far under the cap.
The round aims at +5 ps rather than 0, to leave some margin over sign-off, and each pass swaps the cells of every endpoint below that target, so it takes more cells than the trial.
Swaps speed the short paths too, so a cell whose outputs have less than 10 ps of hold slack at FF in any mode stays LVT.
Sizing or buffering the select trees is kept for a second round, if the swaps fall short of the target or hold stops them.

The first version of the group table multiplied the slack of ``get_property`` by 10^12 a second time, since that property is already in picoseconds.
The figures above are from the corrected script.
