Integration notes
=================

Kerf-EPC is placed once at each of the 16 host-facing edge ports of the switch.
These notes cover what you need to connect, reset, bring up and test one instance.
The ports and registers are given in the Interface document, and the floorplan and budgets in the Specification.

Placement and pins
------------------

Each edge of the block faces one neighbor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbor
     - Interfaces
   * - west
     - fabric crossbar
     - fabric ingress, credit return
   * - east
     - host link layer
     - host egress
   * - north
     - sibling host-to-fabric converter
     - lookup
   * - south
     - port group spine and control bus
     - ``clk`` at the south-west corner, ``clk_half_en``, resets, test, AXI4-Lite

The pin layers and positions along each edge are given in Specification, Floorplan.
The block's supply pins are its M9 straps, 1.6 um wide at a 10.8 um pitch for each net, which run the height of the block.
Connect the chip grid to every strap, because the block's IR-drop figure assumes that every strap is fed along its length.
The block's static IR-drop budget is its own, counted from those pins, and the chip grid's drop to them adds to it.

Clocks
------

``clk`` comes from the port group's spine and enters at the south-west corner, where the block's clock tree has its root.
The spine also drives ``clk_half_en`` high in every second ``clk`` cycle, as Interface, Clocks describes.
Inside the block ``clk_half_en`` enables the clock gate that makes ``clk_axi``.
Run the AXI master on the same phase from the same enable, so that both sides agree on the phase without a divider reset.
``clk_half_en`` has the input budget given in Specification, Clocks and modes.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous inputs, each synchronized inside the block.
Hold each one low for at least the minimum length given in Interface, Resets.
Keep ``clk`` running throughout, and for ``rst_axi_n`` keep ``clk_half_en`` running too, because the AXI synchronizer advances only on ``clk_axi`` edges.

Reset the AXI master with ``rst_axi_n``.
An AXI transfer that is under way when the reset reaches the block is abandoned.

The fabric resets its credit counters for this port together with the core.
Credits granted before a core reset are void, and the core grants new ones when it runs again.

After a core reset the core shows ``STATUS.WAIT_LOW`` and waits for ``CTRL.ENABLE`` to go low and then high.
Set ``ENABLE`` again only when all of the following hold:

* The host link has been reset, or has answered every tag that the block issued before the reset.
* The fabric has dropped any partial flit and any data still owed for a data header.
* The host link has dropped any partial flit and any data still owed for a data header.

An AXI reset alone leaves a running core running, so traffic needs no action.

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
   Write ``ENABLE`` at 0, correct the limits and write ``ENABLE`` at 1.

To change the limits later, reset the core and repeat these steps.

Test mode
---------

Tie ``test_mode`` and ``scan_en`` to 0 in functional operation.
For scan, hold ``test_mode`` at 1, with ``scan_en`` at 1 to shift and at 0 to capture, and run ``clk`` at 100 MHz.
The 16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``.
In test mode the AXI clock gate is forced open and the resets bypass their synchronizers, so the reset pins act directly.
The chain lengths come from scan insertion (to be measured: synthesis with scan).

Hand-off views
--------------

``make views`` builds the hand-off views of a revision from its routed database.
None has been produced yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block
   * - LEF
     - abstract with the outline, pins and blockages
   * - Liberty
     - timing model of the block's ports at the sign-off corners
   * - netlist
     - Verilog netlist after scan insertion and routing
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for each mode: ``func``, ``shift`` and ``capture``

A0 and B0 are delivered in the same outline and with the same pins, each with its own views, together with the record of the B0 ECO rounds.
