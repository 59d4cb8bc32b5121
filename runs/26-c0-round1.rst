C0 round 1: threshold swaps at 833 ps
=====================================

The first C0 round ran on a copy of the signed-off B1 database, with the parasitics of B1's sign-off and the B0 constraints at 833 ps, as the read of :doc:`25-c0-read` decided.
``make c0-round C0_ROUND=1 PNR_THREADS=8`` (commit ``e7d108d`` scripts) first wrote a hold map for each mode from a fast-corner session, then swapped LVT logic cells on the paths below +5 ps at the slow corner alone.
A swap keeps the cell's outline and pins, so no cell moved and no wire was routed again.
The finish and model stages of A0, pointed at build/c0/round1, then wrote the views, and the picture shows the swapped cells.

From the round's logs (``build/c0/round1/hold/hold_map.log`` and ``round.log``)::

   flow:    52 s  hold in mode func at 833 ps: wns_ps 5.8
   flow:    64 s  11110 swappable cells with less than 40.0 ps of hold slack in mode func, in build/c0/round1/hold/hold_func.txt
   flow:    52 s  hold in mode shift at 833 ps: wns_ps 7.4
   flow:    56 s  hold in mode capture at 833 ps: wns_ps 5.8
   timing before: setup wns_ps -49.7 tns_ps -4340.2 failing_endpoints 365 hold_wns_ps 24.3
   flow:    90 s  pass 1: 522 endpoints below 5 ps, swapped 1445 cells, setup -28.6 ps
   flow:   126 s  pass 2: 30 endpoints below 5 ps, swapped 159 cells, setup -24.3 ps
   flow:   238 s  pass 5: 8 endpoints below 5 ps, swapped 11 cells, setup -9.9 ps
   flow:   375 s  pass 9: 2 endpoints below 5 ps, swapped 18 cells, setup 0.6 ps
   flow:   611 s  pass 16: 1 endpoints below 5 ps, swapped 8 cells, setup 5.0 ps
   flow:   611 s  swapped 1821 cells to SLVT, kept 0 at LVT for their hold slack
   timing after: setup wns_ps 5.0 tns_ps 0.0 failing_endpoints 0 hold_wns_ps 24.3

The hold figure of ``round.log`` is the slow corner's, since the round loads SS alone.
110 cells had less than 10 ps of hold slack at FF in func and capture, and 16 in shift, but none of them lay on a path below the target, so the hold guard kept nothing back.
The round stopped at its target after 16 passes.
The last seven passes worked on one endpoint at a time, the core reset's synchronizer to the host outputs and the tag loop, each pass swapping the few LVT cells left on the new worst path.

Of the 1,821 swaps, 942 are in the unpacker, 493 in the tag allocator and 123 in the packer, and most are AO221 (476), buffer (253), NOR2 (191), NAND2 (145), AND2 (123) and AO32 (118) cells.
The picture shows them in green, in the west half of the block between the fabric pins and the tag banks, where B0's swaps also lie.

.. image:: pictures/c0_round1_swaps.png
   :width: 300

The finish stage, which loads both corners in one session and reads the flow's own extraction, reported setup +5.5 ps and hold -0.7 ps.
Neither is sign-off's figure, and the hold figure has the mixed ``clk_axi`` latency of :doc:`19-b1-eco`.

Round check
-----------

``make c0-round-check C0_ROUND=1 THREADS=8`` ran equivalence and timing, each as a ``signoff run --only`` into its own folder, then the change count and the SLVT share::

   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed, 284 s
   figures: period_ns=0.833 setup_slack_ns=0.005002 hold_slack_ns=0.005764
   count_changes: PASS, the round changed 1821 cells, within its bound of 2435
   slvt_share: SLVT 4.66% against the plan's 20% and the cap of 32%
   c0 round 1: PASS

The first try of this check was stopped a minute in: its change-count self-test named the B1 database as a make prerequisite, and make, finding the new checkout's scripts newer, started the B1 ECO again.
It was stopped before it wrote a database, but it had written the ECO's log, change list, overflow report and scan stitching record in build/b1/eco again, from the same start and script. The C0 targets now only test that the B1 database exists.

Whole sign-off
--------------

``make c0-signoff RECORD=1 THREADS=8`` ran the whole sign-off of ``kerf_epc_c0`` in 31 minutes, beside the clean-checkout run of :doc:`27-clean-signoff-four-revisions` (then in placement and routing) and a CI run::

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 231 s
   PASS  slack        54 of 54 items passed, 783 s
   PASS  power        3 of 3 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  clocks       18 of 18 items passed, 1675 s
   PASS  rtl          7 of 7 items passed, 1840 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerf_epc_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS : 0.005525 ns (at least 0), u_lookup_port/lookup_middle[14]$_SDFF_PN0_/QN to u_tag_allocator/tags_busy[7]$_SDFF_PN0_/D
   output_setup/func/SS : 0.005002 ns (at least 0), u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN to host_tx_data[885]
   hold/func/FF : 0.005764 ns (at least 0), u_fabric_ingress/skid_data[579]$_DFF_P_/QN to u_fabric_ingress/skid_data[578]$_DFF_P_/SI
   port_skew/func/SS/clk : 0.028469 ns (at most 0.04165), u_fabric_ingress/skid_data[70]$_DFF_P_/CLK at 0.2453, mean 0.2737; 0 of 3295 port registers over
   slew/func/TT : 59.858 ps (at most 60), u_packer/data_select[64]$_DFF_P_/CLK; 0 of 11239 pins over
   drop/VDD : 2.0649 % (at most 3), 14.5 mV at u_header_queue/u_ram_low/macro_clock_buffer_612205 (73.764, 135.81)
   drop/VSS : 2.507 % (at most 3), 17.5 mV at u_tag_table/g_bank[0].u_sram/macro_clock_buffer_412203 (26.406, 230.58)

The own checks of that run stopped at the change count, because make passed sign-off's report to it as ``${report:+COUNT_REPORT=...}``, which bash ran as a command rather than taking as an assignment (commit ``4d996f1`` puts ``env`` in front).
``make c0-own-checks C0_ROUND=1`` then passed on the same database::

   count_changes: PASS, the round changed 1821 cells, within its bound of 2435
   count_changes: sign-off frozen figures against the start: cells_added 0, cells_removed 0, cells_resized 1821, cells_moved 0, nets_rerouted 0
   xprop: PASS, no control output unknown after reset
   scan_shift: PASS, every chain shifts
   clock_report: skew 56.9 ps (late arrivals 262.6 to 319.6 ps)
   clock_report: largest port-register offset -28.5 ps, 0 over 30 ps
   clock_report: PASS at the slow corner
   clock_report: PASS at the fast corner
   slvt_share: SLVT 4.66% against the plan's 20% and the cap of 32%
   slvt_share: PASS

C0 is signed off at 833 ps on this database after one round, so no second round was run.
The round changed 1,821 cells (2.24% of B1's standard cells), all of them swaps.
The worst setup path at sign-off is the tag loop, ``lookup_middle`` to ``tags_busy``, at +5.5 ps, and the worst output path the core reset's synchronizer to ``host_tx_data[885]`` at +5.0 ps.
Both have every logic cell at SLVT now, so a faster C0 would need sizing or buffering on them, or an RTL change.

.. list-table:: B1 against C0, sign-off figures
   :header-rows: 1

   * - Figure
     - B1 at 889 ps (run 19)
     - C0 at 833 ps (this run)
   * - Setup at SS, worst of every mode
     - +6.3 ps
     - +5.0 ps
   * - TNS at SS
     - 0
     - 0
   * - Hold at FF, worst of every mode
     - +5.8 ps
     - +5.8 ps
   * - Clock-pin slew at TT
     - 59.9 ps
     - 59.9 ps
   * - Port-register offset from the mean arrival at SS
     - 28.5 ps
     - 28.5 ps
   * - Power at TT, ``test=workload`` at the revision's period
     - 104.3 mW
     - 109.9 mW
   * - of which macros, sequential, combinational, clock
     - 60.3, 15.3, 19.8, 8.9 mW
     - 62.8, 16.4, 21.2, 9.5 mW
   * - of which leakage
     - 1.44 mW
     - 1.46 mW
   * - Static IR drop, VDD and VSS
     - 1.94% and 2.35%
     - 2.06% and 2.51%
   * - SLVT share
     - 2.42%
     - 4.66%
   * - Standard cells
     - 81,178
     - 81,178, of which 1,821 swapped and none added, moved, resized or removed

Power rises by 5.4%, close to the 6.7% rise in clock rate, because the workload moves the same data in fewer nanoseconds (1,506 ns against 1,607 ns).
The 1,821 SLVT cells add 0.02 mW of leakage at TT.
Sign-off reads power at TT only, so leakage at SS was not read.
