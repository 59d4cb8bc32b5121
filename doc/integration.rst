Integration notes
=================

Kerf-EPC is placed once at each of the 16 host-facing edge ports of the switch.
It ships in four revisions in the same outline and with the same pins: A0 with ``clk`` at 926 ps, B0 with ``clk`` at 889 ps, B1, which is B0 with a counter clear added by a functional ECO, and C0, which is B1 with ``clk`` at 833 ps.
What follows applies to every revision, and where they differ the tables give each.
A compact derivative of B1 in a smaller outline is under way and has a section of its own, Compact derivative.
The ports and registers are defined in the Interface document, and the floorplan and margins in the Specification.

Placement and pins
------------------

The die is 147.744 um wide and 233.280 um tall, and the core sits 2.16 um inside it on every side.
Each edge of the block faces one neighbor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbor
     - Interfaces
     - Pin layers
   * - west
     - fabric crossbar
     - fabric ingress, credit return
     - M4 and M6
   * - east
     - host link layer
     - host egress
     - M4 and M6
   * - north
     - sibling host-to-fabric converter
     - lookup
     - M5 and M7
   * - south
     - port group spine and control bus
     - ``clk`` at the south-west corner, ``clk_half_en``, resets, test, AXI4-Lite
     - M5 and M7 (``clk`` on M7)

The floorplan script spreads each group of pins evenly over its span, each pin on a track of its layer.
Within a group the pins are sorted by name, with bus bits in ascending order.
The layers alternate from pin to pin, and the first pin of each group is on the lower layer.
Positions are measured from the south-west corner of the die.
Pins on the west and east edges run from south to north, and pins on the north and south edges run from west to east.

.. list-table:: Pin order (floorplan of run 14)
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins in order
     - Pitch (um)
   * - west
     - 3.16 to 138.96
     - ``fab_rx_data[0]`` to ``fab_rx_data[1023]``, ``fab_rx_first``, ``fab_rx_ready``, ``fab_rx_valid``
     - 0.132
   * - west
     - 138.96 to 142.96
     - ``fab_crd_class``, ``fab_crd_count[0]`` to ``fab_crd_count[3]``, ``fab_crd_valid``
     - 0.667
   * - east
     - 56.64 to 176.64
     - ``host_tx_data[0]`` to ``host_tx_data[511]``, ``host_tx_first``, ``host_tx_ready``, ``host_tx_valid``, ``host_tx_data[512]`` to ``host_tx_data[1023]``
     - 0.117
   * - north
     - 25.86 to 62.04
     - ``lkp_req_tag[0]`` to ``lkp_req_tag[9]``, ``lkp_req_valid``, ``lkp_rsp_class[0]`` to ``[3]``, ``lkp_rsp_error``, ``lkp_rsp_port[0]`` to ``[11]``, ``lkp_rsp_tag[0]`` to ``[11]``, ``lkp_rsp_valid``
     - 0.883
   * - south
     - 2.16 to 3.16
     - ``clk``
     - 
   * - south
     - 4.16 to 62.04
     - the AXI4-Lite ports (``axi_araddr`` to ``axi_wvalid`` in name order), ``clk_half_en``, ``rst_axi_n``, ``rst_core_n``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, ``test_mode``
     - 0.405

The host egress pins are centered on the east edge, between the two data-buffer pairs, with the handshake pins in the middle of the data.
The credit-return pins sit at the north end of the fabric row, just below the tag banks.

The block's supply pins are its M9 straps.
VDD and VSS each have 13 straps, 1.6 um wide at a 10.8 um pitch, and each VSS strap lies 0.4 um west of a VDD strap.
The straps run north to south over the height of the core, from 2.15 um to 231.13 um.
Connect the chip grid to every strap.
Signals and the clock are routed on M2 to M7 inside the block, and M8 and M9 carry only the grid.
The LEF abstract blocks M1 to M9 over the whole outline, so no top-level wire can cross the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - A0 period
     - B0 and B1 period
     - C0 period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - pin at the south-west corner
     - 926 ps
     - 889 ps
     - 833 ps
     - 27.78 ps
     - 8 ps
   * - ``clk_axi``
     - clock gate on ``clk``, enabled by ``clk_half_en``
     - 1,852 ps
     - 1,778 ps
     - 1,666 ps
     - 55.56 ps
     - 8 ps
   * - ``clk`` in shift and capture
     - pin at the south-west corner
     - 10 ns
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

``clk`` comes from the port group's spine and enters at the south-west corner, where the block's clock tree has its root.
In run 15 the mean arrival at A0's registers was 273.7 ps after the ``clk`` pin at SS and 173.0 ps at FF, with a skew of 56.9 ps and 37.2 ps.
B0, B1 and C0 keep the A0 tree.

``clk_axi`` is made inside the block by a clock gate on ``clk``, as Interface, Clocks describes.
Drive ``clk_half_en`` high in every second ``clk`` cycle.
The gate opens in the cycle after ``clk_half_en`` is high, so ``clk_axi`` rises at the ``clk`` edge that ends each cycle in which ``clk_half_en`` is high.
Run the AXI master on the same phase, by clocking it from ``clk`` with the same enable, so that it launches and captures at the ``clk`` edges where ``clk_axi`` rises.
The two sides then agree on the phase without a divider reset.
Paths between ``clk`` and ``clk_axi`` inside the block are single-cycle paths, timed with no exception.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous inputs, active low.
Each passes through a two-stage synchronizer of its own domain, which takes both edges.
Hold each one low for at least the length that Interface, Resets gives, and keep its clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
     - Alone, it resets
   * - ``rst_core_n``
     - 8 ``clk`` cycles
     - ``clk``
     - every queue, the tags, the credit counts, status and counters
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles (16 ``clk`` cycles)
     - ``clk`` with ``clk_half_en``
     - ``CTRL``, ``REQ_LIMIT``, ``SNP_LIMIT`` and the AXI slave

A transfer can still complete at the edge at which the reset reaches the domain's logic (edge R in Interface, Resets), but never while the domain is in reset.

Reset the AXI master with ``rst_axi_n``, and let a protocol checker on the port take its reset from edge R too, as the slave does.
An AXI transfer that is under way when the reset reaches the block is abandoned.
An AXI reset alone leaves a running core running with the limits it took, so traffic needs no action.

The fabric must reset its credit counters for this port together with the core.
Credits granted at edge R of a core reset or earlier are void, and the core grants new ones when it runs again.
The sibling gets no response to a lookup sampled from edge R-3 to edge E of a core reset.

After a core reset the core shows ``STATUS.WAIT_LOW`` and waits for ``CTRL.ENABLE`` to go low and then high.
Until then it discards ingress, sends nothing to the host, and answers every lookup with the error flag.
Set ``ENABLE`` again only when all of the following hold:

* The host link has been reset, or has answered every tag that the block issued before the reset.
* The fabric has dropped any partial flit and any data still owed for a data header.
* The host link has dropped any partial flit and any data still owed for a data header.

Bring-up
--------

After both resets, configure and start the block over AXI4-Lite.

#. Read ``TAGS_PARAM`` for the size of the tag pool.
#. Write ``REQ_LIMIT`` and ``SNP_LIMIT`` with a sum no larger than that size.
#. Write ``CTRL`` with ``ENABLE`` at 1.
   After a core reset alone, write ``CTRL`` with ``ENABLE`` at 0 first if it still reads 1.
#. Read ``STATUS``.
   ``RUNNING`` means that the credits are on their way to the fabric.
   ``LIMIT_ERROR`` means that the sum was too large.
   In that case write ``ENABLE`` at 0, correct the limits and write ``ENABLE`` at 1.

To change the limits later, reset the core and repeat these steps.

Port budgets
------------

Each port delay is a share of its clock's period, as Specification, Clocks and modes gives it.
The delays count from the mean arrival of the clock at the block's registers, not from the ``clk`` pin.
The constraints find that point themselves, and the written SDC names a register clock pin inside the block as the reference pin of each delay.
At the top, your own path from a launching register to an input pin, or from an output pin to a capturing register, must fit in the rest of the period, counted from the same mean arrival.

.. list-table:: Maximum input and output delays
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Share
     - A0 (ps)
     - B0 and B1 (ps)
     - C0 (ps)
   * - fabric ingress
     - inputs ``fab_rx_valid``, ``fab_rx_first``, ``fab_rx_data``, output ``fab_rx_ready``
     - ``clk``
     - 50%
     - 463.0
     - 444.5
     - 416.5
   * - credit return
     - outputs ``fab_crd_valid``, ``fab_crd_class``, ``fab_crd_count``
     - ``clk``
     - 50%
     - 463.0
     - 444.5
     - 416.5
   * - host egress
     - input ``host_tx_ready``, outputs ``host_tx_valid``, ``host_tx_first``, ``host_tx_data``
     - ``clk``
     - 40%
     - 370.4
     - 355.6
     - 333.2
   * - lookup
     - inputs ``lkp_req_*``, outputs ``lkp_rsp_*``
     - ``clk``
     - 45%
     - 416.7
     - 400.05
     - 374.85
   * - AXI4-Lite
     - every ``axi_*`` input and output
     - ``clk_axi``
     - 35%
     - 648.2
     - 622.3
     - 583.1
   * - AXI clock enable
     - input ``clk_half_en``
     - ``clk``
     - 50%
     - 463.0
     - 444.5
     - 416.5
   * - scan
     - inputs ``scan_in``, outputs ``scan_out``
     - ``clk`` in shift
     - 50%
     - 5,000
     - 5,000
     - 5,000

The minimum delay of every port is 0 ps.
The block's hold checks therefore assume that no input changes before the mean clock arrival, and they keep every output steady until that point.
In shift and capture each interface keeps its share of the 10 ns test clock, and the AXI ports are timed on ``clk``.
The reset pins have no budget of their own.
Their paths are bounded at one period, and hold is not checked on them.

Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF.
Setup is signed off at SS and hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAM macros.

Hand-off views
--------------

``make handoff`` writes the views of each revision to its own folder, build/handoff/a0/, b0/, b1/ and c0/.
A0's views come from its final database, B0's from the final database of its last ECO round (build/b0/roundN/final), B1's from build/b1/final, and C0's from the final database of its last round (build/c0/roundN/final).
The target stops with a message if the B0, B1 or C0 database is missing, and ``make b0``, ``make b1`` and ``make c0`` build them.
No generated view is committed.

.. list-table:: Views in each revision's folder
   :header-rows: 1

   * - File
     - Content
   * - ``kerf_epc.gds``
     - layout of the block with the kit's cell layouts, and each SRAM macro as an empty cell, because the kit ships no layout of it
   * - ``kerf_epc.lef``
     - abstract with the outline, the signal pins, the M9 supply pins and blockages over M1 to M9
   * - ``kerf_epc_slow.lib``, ``kerf_epc_fast.lib``
     - timing models of the block's ports at SS and FF, in the func mode
   * - ``kerf_epc.v``
     - final netlist after scan insertion, clock tree and repair, without fill, decap and tap cells
   * - ``kerf_epc_slow.spef``, ``kerf_epc_fast.spef``
     - parasitics of the block's own extraction
   * - ``kerf_epc_func.sdc``, ``kerf_epc_shift.sdc``, ``kerf_epc_capture.sdc``
     - constraints of each mode

Each constraints file is written by ``write_sdc`` from an OpenROAD session of that mode on the final database, with the clock tree built.
Its clocks are propagated, and its port delays carry their reference pins.
The files of B0 and B1 are read at 889 ps from the B0 constraints, and those of C0 at 833 ps from the same file.

The timing models are ``write_timing_model`` views of the block's ports.
Each corner is written in an OpenROAD session of its own, from the final database with that corner's Liberty alone and the block's own extraction.
With both corners loaded, the fast model would take the slow clock-to-output, which would hide hold misses at the top.
The SDC's ``set_driving_cell`` is skipped while the constraints are read, so that the top's own drivers count once.
A ``set_drive 0`` after the SDC did not remove the driving cell's delay (27.5 ps at ``clk`` on the run-14 layout, with and without it).
Use the shift and capture constraints for scan timing at the top, because the models cover the func mode only.

The kit has one set of extraction rules, so the slow and fast SPEF files carry the same values.

Power and IR drop
-----------------

The block's static IR-drop limit is 3% per rail, which is 21 mV at 0.7 V.
It is counted at the block's own M9 pins, and the chip grid's drop to those pins adds to it, so your grid must fit within the rest of the chip's budget.
The analysis assumes 3 mW for each of the four ``fakeram7_64x256`` macros and 1.5 mW for each of the six other macros, and it assumes that every M9 strap is fed along its length.

.. list-table:: A0 (run 15)
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop, VDD
     - 1.86%
   * - static IR drop, VSS
     - 2.26%
   * - power at TT, ``test=workload``, func mode
     - 101 mW

The README's table gives the measured figures of each revision.

Test mode
---------

Tie ``test_mode`` and ``scan_en`` to 0 in functional operation.
For scan, hold ``test_mode`` at 1, with ``scan_en`` at 1 to shift and at 0 to capture, and run ``clk`` at 100 MHz.
In test mode the AXI clock gate is forced open, and the resets bypass their synchronizers, so the reset pins act directly on the registers.
Hold each reset steady around the capture edges.

The 16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by location.
Each flop's inverted output (QN) drives the scan input of the next, and the last one drives ``scan_out`` through a buffer, so a value is inverted at every stage.
``scan_out`` is meaningful only in shift mode.

.. list-table:: Chain lengths (placement of run 14)
   :header-rows: 1

   * - Chain
     - Flops
   * - 0
     - 703
   * - 1 to 15
     - 702 each
   * - all
     - 11,233

A full load therefore takes 703 shift cycles.
B0 has the same chains, because its ECO rounds swap no flop and sign-off holds its logic to A0's.
C0 has B1's chains for the same reason.
B1 adds six flops, so its chain 0 holds 708 flops, chain 4 holds 703, and a full load takes 708 shift cycles.
Its stitching record is build/b1/eco/reports/scan_chains.txt, which the ECO traces from the B1 database.

A0 and B0
---------

B0 is A0 with its clock raised to 1.125 GHz by timing ECO rounds on the routed A0 database.
Both have the same RTL, the same netlist function, outline, pins, pin order, macro placement and clock root, and B0 keeps A0's clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - ``clk`` and ``clk_axi`` periods
     - 926 ps and 1,852 ps
     - 889 ps and 1,778 ps
   * - port budgets
     - shares of the A0 period
     - the same shares of the B0 period
   * - setup uncertainty
     - 27.78 ps and 55.56 ps
     - the same
   * - standard cells
     - as placed, routed and repaired
     - changed only by ECO rounds
   * - views
     - final database
     - final database of the last round

Round 1 swaps LVT logic cells on the paths below its target for their SLVT twins, which share outline and pins, so no wire moves.
Each round may change at most 3% of A0's 81,064 standard cells, which is 2,431 cells, and the round's own count fails a round over that bound.
Sign-off's frozen check holds B0's logic, ports, pins, pin order and outline to the A0 database.
Each round's swaps and change count stay in its folder under build/b0/.

B1
--

B1 is B0 with one change of function: an AXI write to the address of an error counter clears that counter (Interface, Counter clear (B1)).
It runs at the B0 periods with the B0 constraints, port budgets and timing views, and it keeps B0's outline, pins, pin order, macro placement, clock root and clock tree.
The ECO adds 114 standard cells, six of them flops on existing leaves of the tree, and moves, resizes or removes none.

Software cannot tell B1 from A0 or B0 by reading a register, because the change may add none.
A0 and B0 ignore a write to a counter, so a driver can clear after each read on every revision, but on A0 and B0 the counters then keep counting to 65,535 and hold there.
Software that must know the revision has to learn it from outside the block.

No revision carries spare cells, so a later fix of any revision cannot be made in metal alone and needs new base layers.

C0
--

C0 is B1 with ``clk`` raised to 833 ps and ``clk_axi`` to 1,666 ps by timing ECO rounds on the routed B1 database.
It has B1's function, registers, outline, pins, pin order, macro placement, clock root, clock tree and scan chains, and software cannot tell it from B1.

.. list-table::
   :header-rows: 1

   * - Item
     - B1
     - C0
   * - ``clk`` and ``clk_axi`` periods
     - 889 ps and 1,778 ps
     - 833 ps and 1,666 ps
   * - port budgets
     - shares of 889 ps (Port budgets)
     - the same shares of 833 ps, 22 to 39 ps less than B1's
   * - setup uncertainty
     - 27.78 ps and 55.56 ps
     - the same
   * - threshold mix
     - 2.42% SLVT, the rest LVT
     - 4.66% SLVT, the rest LVT
   * - power at TT, ``test=workload`` at the revision's period
     - 104.3 mW
     - 109.9 mW
   * - static IR drop, VDD and VSS
     - 1.94% and 2.35%
     - 2.06% and 2.51%

Round 1 swapped 1,821 LVT logic cells for their SLVT twins, so no cell moved and no wire changed (run 26).
To use C0, the top must close ``clk`` at 833 ps with the C0 budgets above and the C0 timing views, and feed the block's M9 pins so that their own drop and the chip grid's stay within the chip's budget at the higher power.
The block's worst setup slack at 833 ps is +5.0 ps, on the path from the core reset synchronizer to ``host_tx_data``, so the host egress output budget has that little margin inside the block.
The sibling converter's lookup timing is unchanged in cycles.

Compact derivative
------------------

The compact derivative has B1's function, registers, port budgets and timing constraints at 889 ps, in a die 15% smaller than A0's.
It is a layout of its own, built from B1's netlist, so its clock tree, scan chains and timing views are its own, and software cannot tell it from B1.
It is not signed off yet (README, Open), and the figures below are those of its floorplan.

The die is 135.216 um wide and 216.000 um tall (29,206.7 um2), with the core 2.16 um inside it on every side.
Each pin keeps its A0 edge, layer and order, and only the positions change.

.. list-table:: Compact pin rows
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Pitch (um)
   * - west
     - ``fab_rx_data[0]`` to ``fab_rx_valid``
     - 3.16 to 121.68
     - 0.115
   * - west
     - ``fab_crd_class`` to ``fab_crd_valid``
     - 121.68 to 125.68
     - 0.667
   * - east
     - ``host_tx_data[0]`` to ``host_tx_data[1023]``, the handshake in the middle
     - 52.96 to 163.04
     - 0.107
   * - north
     - ``lkp_req_tag[0]`` to ``lkp_rsp_valid``
     - 25.86 to 49.52
     - 0.577
   * - south
     - ``clk``
     - 2.16 to 3.16
     - 
   * - south
     - the AXI4-Lite ports, ``clk_half_en``, resets, test and scan
     - 24.16 to 49.52
     - 0.177

The south row starts 22 um east of the core's corner, where A0's starts 2 um from it, so that the AXI and test logic stands clear of the fabric ingress.
VDD and VSS each have 12 M9 straps, 1.6 um wide at a 10.8 um pitch from 2.15 um to 213.85 um, each VSS strap 0.4 um west of a VDD strap, with the first VSS strap at 7.36 um.

To use the compact derivative instead of B1, the top must place the smaller outline, route to the new pin positions, feed the 12 straps of each rail, and close ``clk`` at 889 ps with the B1 port budgets and the compact derivative's own timing views, which ``make handoff`` writes to build/handoff/compact.
Balance the top's clock and grid against the compact derivative's own figures, not B1's.

.. list-table:: Compact figures from its whole sign-off and own checks (run 32)
   :header-rows: 1

   * - Figure
     - Value
   * - clock insertion delay at SS, latest sink and mean
     - 315.7 ps and 276.2 ps
   * - clock insertion delay at FF, latest sink
     - 205.1 ps
   * - power at TT under the workload, and leakage
     - 104.9 mW and 1.43 mW
   * - static IR drop, VDD and VSS
     - 2.14% and 2.25%

What was not checked
--------------------

* The timing models were not compared against flat timing of the block inside a top.
* Hold at the ports rests on the 0 ps minimum delays and the 8 ps hold uncertainty, so the top must keep that margin.
* The LEF abstract was not checked against the GDS by a top-level run.
* Antenna rules are judged on the block's own nets only, so a net that a top-level wire extends across the block edge is not judged.
* The IR-drop figures assume that every M9 strap is fed along its length.
* The SRAM macros have only a typical Liberty view, derated by 10%, and an abstract, so every figure that rests on them is an estimate.
* The GDS holds the macros as empty cells, so the block's DRC and LVS do not look inside them.
