Kerf-EPC interface
==================

Kerf-EPC converts the port-based-routing (PBR) flits of one host-facing edge port of the fabric switch into hierarchy-based-routing (HBR) flits for the host link layer.
This page gives what you see at the ports and in the registers.
Every number that a testbench needs stands here once.

Ports
-----

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are synchronous to ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south-west corner
     - core clock, 926 ps (A0), 889 ps (B0, B1 and the compact derivative) or 833 ps (C0)
   * - ``clk_half_en``
     - in
     - 1
     - south
     - high in the ``clk`` cycle before each rising edge of ``clk_axi``
   * - ``rst_core_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``rst_axi_n``
     - in
     - 1
     - south
     - AXI reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - south
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - south
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, meaningful only in shift mode
   * - ``fab_rx_valid``
     - in
     - 1
     - west
     - fabric half flit offered
   * - ``fab_rx_ready``
     - out
     - 1
     - west
     - half flit accepted when both are high at a rising edge
   * - ``fab_rx_first``
     - in
     - 1
     - west
     - the half flit is the first of a flit (slots 0 to 7)
   * - ``fab_rx_data``
     - in
     - 1024
     - west
     - half flit, slot *n* of the half in bits 128n+127 to 128n
   * - ``fab_crd_valid``
     - out
     - 1
     - west
     - credits granted in this cycle
   * - ``fab_crd_class``
     - out
     - 1
     - west
     - 0 for request credits, 1 for snoop credits
   * - ``fab_crd_count``
     - out
     - 4
     - west
     - number of credits, 1 to 15
   * - ``host_tx_valid``
     - out
     - 1
     - east
     - host half flit offered
   * - ``host_tx_ready``
     - in
     - 1
     - east
     - half flit taken when both are high at a rising edge
   * - ``host_tx_first``
     - out
     - 1
     - east
     - the half flit is the first of a flit
   * - ``host_tx_data``
     - out
     - 1024
     - east
     - half flit, same slot order as ``fab_rx_data``
   * - ``lkp_req_valid``
     - in
     - 1
     - north
     - a host answer is looked up in this cycle
   * - ``lkp_req_tag``
     - in
     - 10
     - north
     - host tag of the answer
   * - ``lkp_rsp_valid``
     - out
     - 1
     - north
     - lookup response, 4 cycles after the request
   * - ``lkp_rsp_port``
     - out
     - 12
     - north
     - requester port ID (the source port ID of the PBR message)
   * - ``lkp_rsp_tag``
     - out
     - 12
     - north
     - the requester's original tag
   * - ``lkp_rsp_class``
     - out
     - 4
     - north
     - opcode class of the request
   * - ``lkp_rsp_error``
     - out
     - 1
     - north
     - the tag was not busy, or the core was not running
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - south
     - AXI4-Lite slave: 12-bit ``awaddr`` and ``araddr``, 32-bit ``wdata`` and ``rdata``, 4-bit ``wstrb``, 2-bit ``bresp`` and ``rresp``

A data or sideband output is 0 in every cycle in which its valid is low:
``fab_crd_class`` and ``fab_crd_count``, ``host_tx_first`` and ``host_tx_data``, the ``lkp_rsp`` fields, ``axi_bresp``, ``axi_rdata`` and ``axi_rresp``.
Once ``host_tx_valid`` is high, it and ``host_tx_data`` and ``host_tx_first`` hold until the half flit is taken.
Likewise ``axi_bvalid`` and ``axi_rvalid`` hold with their data until taken.
The credit and lookup-response ports have no ready and are never held back.

Clocks
------

``clk_axi`` is ``clk`` passed by a clock gate that opens in the cycle after ``clk_half_en`` is high.
You drive ``clk_half_en`` high in every second ``clk`` cycle, so ``clk_axi`` has half the frequency of ``clk``, rising with every second rising edge of ``clk``.
The AXI master outside runs on the same phase.
The gate is forced open while ``test_mode`` is 1.

Flits
-----

A flit is 16 slots of 128 bits, sent as two half flits of 8 slots.
The first half carries slots 0 to 7 and is marked by ``fab_rx_first`` (``host_tx_first`` on the host side).
The second half carries slots 8 to 15.

.. list-table:: Slots of a flit
   :header-rows: 1

   * - Slot
     - Content
   * - 0
     - flit header: bits 2s-1 to 2s-2 give the kind of slot *s*, for *s* from 1 to 14; bits 127 to 28 are 0 on egress and ignored on ingress
   * - 1 to 14
     - payload slot of the kind that the flit header gives
   * - 15
     - trailer: ignored on ingress, 0 on egress

.. list-table:: Slot kinds
   :header-rows: 1

   * - Code
     - Kind
     - Ingress
     - Egress
   * - 0
     - empty
     - ignored
     - all bits 0
   * - 1
     - header
     - parsed into messages
     - HBR messages
   * - 2
     - data
     - 16 bytes of the line of a data header
     - 16 bytes of the line of a data header
   * - 3
     - reserved
     - ignored and counted as a format error
     - never sent

A header slot holds four 32-bit units; unit *u* lies in bits 32u+31 to 32u.
A message fills one or more whole units and never straddles a slot.
Bits 3 to 0 of a message's first unit give its type.

Messages
--------

.. list-table:: Message types
   :header-rows: 1

   * - Type
     - Message
     - HBR units
     - PBR units
     - Tag
     - Owns a line
   * - 0
     - empty unit
     - 1
     - 1
     - 
     - 
   * - 1
     - D2H request (REQ)
     - 2
     - 3
     - host tag, request credit
     - no
   * - 2
     - back-invalidate snoop (BISNP)
     - 2
     - 3
     - host tag, snoop credit
     - no
   * - 3
     - D2H response (RSP)
     - 1
     - 2
     - 
     - no
   * - 4
     - S2M NDR
     - 1
     - 2
     - 
     - no
   * - 5
     - D2H data header (DATA)
     - 1
     - 2
     - 
     - yes
   * - 6
     - S2M DRS
     - 1
     - 2
     - 
     - yes
   * - 7 to 15
     - reserved
     - 
     - 
     - 
     - 

A PBR message is its HBR message preceded by one routing unit.

.. list-table:: Routing unit (first unit of a PBR message)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type
   * - 15:4
     - SPID, the source (requester) port ID
   * - 27:16
     - DPID, the destination port ID
   * - 31:28
     - ignored

The fabric repeats the type in bits 3 to 0 of the first HBR unit.
The block takes the type from the routing unit and does not compare the two.

.. list-table:: First HBR unit of REQ and BISNP
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type
   * - 7:4
     - opcode
   * - 19:8
     - tag: the requester's tag on ingress, the host tag on egress (bits 19 and 18 are 0)
   * - 31:20
     - passed unchanged

Every other unit of every message passes unchanged.
The opcode class of a REQ is its opcode bits 2 to 0, and that of a BISNP is 8 plus its opcode bits 2 to 0.

.. list-table:: Answers by opcode class
   :header-rows: 1

   * - Class
     - Requests
     - Host answers per tag
   * - 0 to 3
     - REQ reads, opcode bit 2 at 0
     - 2 (GO and data, in either order)
   * - 4 to 7
     - other REQ
     - 1
   * - 8 to 15
     - BISNP
     - 1

Opcode bit 3 passes to the host but does not change the class, so REQ opcodes 0 to 3 and 8 to 11 fall in classes 0 to 3.

Ingress
-------

A half flit is accepted at a rising edge with ``fab_rx_valid`` and ``fab_rx_ready`` high.
``fab_rx_ready`` can go low at any time, and is low while the core is in reset.
The fabric may lower ``fab_rx_valid`` before the half flit is accepted.

Half flits are discarded, each counted in ``CNT_DISCARD``, in these cases:

* the core is not running (see Configuration);
* the core is running but has not yet accepted a half flit with ``fab_rx_first`` high since it started;
* ``fab_rx_first`` is 0 and no second half is due, because the last half taken was a second half.

A half flit with ``fab_rx_first`` high while a second half is due starts a new flit.
The slots 8 to 14 of the unfinished flit are abandoned, and one format error is counted.

Payload slots are taken in slot order, and the messages of a header slot in unit order.
A header slot is parsed from unit 0: a unit of type 0 is skipped, a message of a known type is taken, and a reserved type or a message that would cross the end of the slot counts one format error and ends the slot.

Each data header (DATA or DRS) owns the next four data slots that arrive after its header slot, in header order, across half flits and flits.
A data slot that no header owns is dropped and counted in ``CNT_ORPHAN_DATA``.
The fabric may owe data for at most 512 lines at any time, counting each data header from the cycle its half flit is accepted until its fourth data slot arrives.
The block's owed-slot counters are sized for this bound, and above it data slots would be given to the wrong header.

Each REQ and BISNP spends one credit of its class.
The core counts the credits that it has granted and that have not been spent.
A REQ or BISNP that arrives while that count is 0 for its class is dropped without a tag and counted in ``CNT_NO_CREDIT``.

Egress
------

The host side receives the messages that were not dropped, in the order of ingress, in HBR form: the routing unit is removed, and the tag field of every REQ and BISNP carries a host tag.
The host tag is a number below ``TAGS`` that is not busy; which one is free for the block to choose.
Data slots leave in ingress order, and a data slot is never sent before the header slot of the data header that owns it.
The block is free to choose how messages are grouped into header slots, where header, data and empty slots lie in a flit, and when a flit starts.
Units after the last message of a header slot are 0.

A half flit is taken at a rising edge with ``host_tx_valid`` and ``host_tx_ready`` high.
The second half of a flit follows the first, with no other half between them, and it is offered at the latest in the second cycle after the first is taken.

With ``host_tx_ready`` held high and the fabric offering half flits in every cycle, the block sends one flit every four cycles.
With the block idle and ``host_tx_ready`` high, the last message of a fabric half flit of header slots (7 REQ, or 14 RSP) is on ``host_tx_data`` at most 12 cycles after that half flit is accepted.
Under the same conditions every data slot is on ``host_tx_data`` at most 12 cycles after the half flit that brings the last slot of its line is accepted.
The count starts at 0 in the cycle in which ``fab_rx_valid`` and ``fab_rx_ready`` are high, and the half flit that carries the message or slot is taken in cycle 12 or earlier.
Lookups leave the block idle while free tags lie in at least three banks.

Tags and lookups
----------------

A tag is busy from its allocation until the lookup that frees it.
A lookup request in cycle 0 gets its response in cycle 4, in every case but a core reset (see Resets).
It reads the tag's state as the allocations and lookups before it left it: every allocation whose message has left on host egress before cycle 0, and every earlier lookup.
The outcome of a lookup of a tag whose message has not left yet is not specified.

.. list-table:: Lookup outcomes
   :header-rows: 1

   * - State of the tag in cycle 0
     - Response
     - Effect
   * - core not running
     - error, fields 0
     - none
   * - tag not busy, or tag at ``TAGS`` or above
     - error, fields 0
     - none
   * - busy, second answer due (class 0 to 3, first answer)
     - port, tag and class of the request
     - the second answer is no longer due
   * - busy, no answer due beyond this one
     - port, tag and class of the request
     - the tag is freed and one credit of its class is returned

The credit class of a freed tag is 1 (snoop) for classes 8 to 15 and 0 (request) otherwise.
Lookups of one tag in consecutive cycles are processed in order, each after the effect of the one before.
A tag freed by a lookup in cycle 0 can be given to a new request from cycle 2 on, and that request's message can leave on host egress before the lookup's response.
Every error response is counted in ``CNT_LOOKUP_ERROR``.

Tags are granted in message order, up to two in a cycle.
While the free tags lie in too few banks (bank = tag bits 1 to 0), a request waits, and ingress is held back through ``fab_rx_ready``.
Two tags in one cycle are a peak rate, not a promise.

Credits
-------

When the core starts running it grants ``REQ_LIMIT`` request credits and ``SNP_LIMIT`` snoop credits, at most 15 in a cycle, and afterwards one credit for every freed tag, of the tag's credit class.
If no tag is freed before the last of them, granting the limits takes ceil(``REQ_LIMIT``/15) + ceil(``SNP_LIMIT``/15) cycles from the first grant, which is 52 cycles for 768 credits of one class, 69 for 1,024 credits of one class and 70 for 512 of each.
Once the limits have been granted, the credit of a freed tag is granted at most three cycles after the response of the lookup that frees it, and at most two cycles after it while the other class has no credit waiting.
The order of grants between the classes is free, and so, within these bounds, is how they are split into cycles.
The fabric must not send a REQ or BISNP without a credit of its class.

Configuration
-------------

The core takes ``REQ_LIMIT`` and ``SNP_LIMIT`` when it sees ``CTRL.ENABLE`` rise from 0 to 1 after a core reset.
A rise is a cycle with ``ENABLE`` at 1 after a cycle, after the core reset ended, with ``ENABLE`` at 0.
If the sum of the limits is at most ``TAGS``, the core starts running: ``STATUS.RUNNING`` is set and the credits are granted.
Otherwise ``STATUS.LIMIT_ERROR`` is set, no credits are granted, and the core waits for ``ENABLE`` to fall and rise again.
The core acts on a ``CTRL`` write one ``clk`` cycle after the ``clk_axi`` edge W that accepts it, so a ``STATUS`` read accepted at a later ``clk_axi`` edge shows the result, and the first credits are granted at ``clk`` edge W+3.
While running, the core ignores ``CTRL``, ``REQ_LIMIT`` and ``SNP_LIMIT``.
Those registers still take writes and read back what was written; ``LIMITS_ACTIVE`` gives the limits in force.

``STATUS.WAIT_LOW`` is 1 after a core reset until the core has seen ``ENABLE`` at 0. After a limit error it stays 0, and ``LIMIT_ERROR`` shows the wait instead.
Until the core runs, ingress is discarded, nothing is sent to the host, and every lookup returns an error.

Registers
---------

Registers are 32 bits wide at word addresses.
Reads of other addresses return 0 and writes to them are ignored.
Every response is OKAY (0).
A write takes the bytes that ``axi_wstrb`` enables.
Status and counters belong to the core: a core reset clears them and an AXI reset does not.
The reset values of the RW registers are those of an AXI reset, and those of the RO registers are those of a core reset.
Counters hold at 65,535.
In A0 and B0 only a core reset clears them, and a write to a counter is ignored like a write to any RO register.
In B1 a write to a counter clears it, as the next section states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0: ``ENABLE``
   * - 0x004
     - ``REQ_LIMIT``
     - RW
     - 0
     - 10:0: request credits to grant
   * - 0x008
     - ``SNP_LIMIT``
     - RW
     - 0
     - 10:0: snoop credits to grant
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x4
     - 0: ``RUNNING``; 1: ``LIMIT_ERROR``; 2: ``WAIT_LOW``
   * - 0x010
     - ``LIMITS_ACTIVE``
     - RO
     - 0
     - 10:0: request limit in force; 26:16: snoop limit in force; 0 while the core does not run
   * - 0x014
     - ``TAGS_BUSY``
     - RO
     - 0
     - 10:0: tags busy now
   * - 0x018
     - ``TAGS_PARAM``
     - RO
     - ``TAGS``
     - 10:0: size of the tag pool
   * - 0x020
     - ``CNT_NO_CREDIT``
     - RO
     - 0
     - 15:0: REQ and BISNP dropped without a credit
   * - 0x024
     - ``CNT_ORPHAN_DATA``
     - RO
     - 0
     - 15:0: data slots dropped without an owner
   * - 0x028
     - ``CNT_LOOKUP_ERROR``
     - RO
     - 0
     - 15:0: lookup responses with the error flag
   * - 0x02C
     - ``CNT_FORMAT_ERROR``
     - RO
     - 0
     - 15:0: reserved slot kinds and types, messages crossing a slot end, abandoned flits
   * - 0x030
     - ``CNT_DISCARD``
     - RO
     - 0
     - 15:0: half flits discarded

Unused bits read 0.
A read of an RW register that is accepted at the same ``clk_axi`` edge as a write to it returns the old or the new value; the order is free.
A read of a counter, ``STATUS``, ``LIMITS_ACTIVE`` or ``TAGS_BUSY`` that is accepted at ``clk_axi`` edge A returns the value that the register took at the ``clk`` edge one cycle before A.

The slave takes one write and one read at a time, and a write and a read can be accepted at the same edge.
``axi_awready`` and ``axi_wready`` are high together for one ``clk_axi`` cycle, the cycle after an edge at which ``axi_awvalid`` and ``axi_wvalid`` were both high while ``axi_awready`` and ``axi_bvalid`` were both low, and the write is accepted at the end of that cycle.
A response that is taken at an edge therefore keeps the readies low in the cycle after that edge too.
``axi_bvalid`` rises at the edge that accepts the write.
Reads work in the same way with ``axi_arvalid``, ``axi_arready`` and ``axi_rvalid``.

Counter clear (B1)
------------------

In B1 an AXI write to the address of ``CNT_NO_CREDIT``, ``CNT_ORPHAN_DATA``, ``CNT_LOOKUP_ERROR``, ``CNT_FORMAT_ERROR`` or ``CNT_DISCARD`` clears that counter.
The address must match exactly, so a write to 0x022 clears nothing.
The write data and strobes are not looked at, so a write with ``axi_wstrb`` at 0 clears the counter too.
The response is OKAY, as for every write.
The other four counters and every other register are unchanged.
No register tells B1 from A0 and B0, which ignore the write.

The timing below holds with ``test_mode`` at 0.
Let edge W be the rising edge of ``clk_axi`` at which the write is accepted.
The counter is cleared at the next rising edge of ``clk``, one ``clk`` cycle after edge W and one before the next ``clk_axi`` edge.
At that edge the counter takes the number of events that it counts there, as if it had held 0.
Every event counted at edge W or earlier is lost, and every event counted from the clearing edge on is kept.
A saturated counter is cleared in the same way and counts up again from there.
Each counter counts its events at these ``clk`` edges:

.. list-table::
   :header-rows: 1

   * - Counter
     - Edge that counts an event
   * - ``CNT_DISCARD``
     - one cycle after the edge that takes the discarded half flit
   * - ``CNT_LOOKUP_ERROR``
     - the edge that ends the cycle in which the error response is on the ``lkp_rsp`` ports
   * - ``CNT_NO_CREDIT``, ``CNT_ORPHAN_DATA``, ``CNT_FORMAT_ERROR``
     - at least two cycles after the edge that takes the half flit, later when the unpacker is busy

So a discarded half flit that is taken at edge W or later is counted after the clear, and one taken earlier is lost.
For the unpacker's three counters, the events of a half flit taken at edge W-1 or later are counted after the clear too.
For a half flit taken at edge W-2 or earlier, the order of its events and the clear is free.

A read of the counter that is accepted at edge W returns the value from the ``clk`` edge before W, from before the clear.
If you read and clear at the same edge, only the events counted at edge W are lost.
A read accepted at any later ``clk_axi`` edge returns the count since the clear, so a read that you issue after the write's response never sees the old count.

At edge R of an AXI reset a write can still be accepted, and it clears its counter, but no response follows.
During a core reset alone the AXI slave keeps working and accepts counter writes.
A clear whose clearing edge falls at edges R+1 to E+1 of the core reset has no effect that you can see, because the counters are 0 then and count from the end of the reset.
A clear at edge R or earlier acts as usual until the reset clears the counter at edge R+1.

Resets
------

Each reset passes through a two-stage synchronizer on its own clock, on both edges.
Let edge R be the second rising edge of the domain's clock at which its reset pin is sampled low, and edge E the second one at which it is sampled high after that.
After edge R the domain's handshake outputs are low, and at edge R+1 its registers take their reset values.
A transfer can complete at edge R, never at edges R+1 to E, and again from edge E+1, which ends the first cycle after the reset.
Core handshake outputs are ``fab_rx_ready``, ``fab_crd_valid``, ``host_tx_valid`` and ``lkp_rsp_valid``.
AXI handshake outputs are ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_core_n``
     - 8 ``clk`` cycles
     - ``clk``
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles (16 ``clk`` cycles)
     - ``clk`` with ``clk_half_en``

A core reset alone empties every queue, frees every tag, clears the credit counts, status and counters, and puts the core in ``WAIT_LOW``.
A lookup sampled at edge R-3 or later, up to edge E, gets no response.
An AXI reset alone returns the registers ``CTRL``, ``REQ_LIMIT`` and ``SNP_LIMIT`` and the AXI slave to reset.
The AXI slave's reset starts at edge R, so ``axi_bvalid`` and ``axi_rvalid`` can stay high for up to two ``clk_axi`` cycles after ``rst_axi_n`` falls, and they are low from edge R+1 to E.
A running core goes on running with the limits that it took.
A transfer that was under way on the AXI ports at edge R is abandoned, so the AXI master must be reset with the block.

Meeting cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and an allocation in one bank
     - never in one cycle: the allocator leaves out the bank of the lookup in flight
   * - Two lookups of one tag
     - in order; a tag of class 0 to 3 answers the first with the entry and frees on the second
   * - A free and an allocation in one cycle
     - both take effect; the freed tag is free to allocate one cycle later
   * - A lookup of a tag that is not busy
     - error response, nothing changes, ``CNT_LOOKUP_ERROR`` counts it
   * - A REQ or BISNP without a credit
     - dropped, ``CNT_NO_CREDIT`` counts it
   * - A limit sum above ``TAGS``
     - ``LIMIT_ERROR``, no credits, the core waits for ``ENABLE`` to fall and rise
   * - A limit or ``CTRL`` write while running
     - stored and read back, ignored by the core until the next core reset
   * - Traffic in the first cycle after a core reset
     - ingress accepted and discarded, lookups answered with an error
   * - An AXI access in the first cycle after an AXI reset
     - served normally
