Kerf-EPC specification
======================

Kerf-EPC is the fabric-to-host edge converter of one host-facing edge port of a CXL 3 fabric switch.
The switch has 16 host-facing edge ports, and each of them carries its own instance of the block.
It takes port-based-routing (PBR) flits from the fabric crossbar, strips the port IDs, gives every request and back-invalidate snoop a host-visible tag, and repacks the messages into hierarchy-based-routing (HBR) flits for the host link layer.
When the host answers, the sibling host-to-fabric converter looks the tag up through the lookup port and gets back the requester's port ID and original tag.
The flit, slot and message formats are given in Interface, Flits and Interface, Messages.

The block is implemented flat in ASAP7 and closed at three clock rates.
Revision A0 signs off at 1.08 GHz, and revision B0 at 1.125 GHz by timing ECO on the routed A0 database, in the same outline and with the same pins.
Revision B1 adds a counter clear to B0 by a functional ECO on the routed B0 database.
Revision C0 is B1's function at 1.2 GHz, reached by timing ECO on the routed B1 database.
What you see at the ports and in the registers is given in the Interface document, and this page does not repeat it.
This page explains how the design meets that contract and derives its main sizes and margins.
Where a figure comes from a run, the run is named.

Units and data flow
-------------------

A fabric half flit enters through ``fabric_ingress``, whose skid register lets the block drop ``fab_rx_ready`` without losing a half flit.
The ``unpacker`` decodes the slot kinds while the half flit is accepted, then extracts up to four messages a cycle from the header slots and steers data slots into line assembly.
Requests and snoops get host tags from ``tag_allocator``, which writes the requester's port ID, original tag and opcode class into ``tag_table``.
The ``slot_former`` puts the host tags into the messages and packs each cycle's messages into one HBR header slot, which is written to ``header_queue``.
Completed lines go to ``data_buffer``.
The ``packer`` reads header slots and lines back and builds one host flit every four cycles.

On the return side, ``lookup_port`` takes one host answer a cycle, reads ``tag_table`` and tells ``tag_allocator`` whether to free the tag.
Each freed tag gives ``credit_return`` one credit to hand back to the fabric.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Job
   * - ``fabric_ingress``
     - valid/ready sink with a skid register for one half flit
   * - ``unpacker``
     - decodes slot kinds in the ingress cycle, extracts up to four messages a cycle whose HBR sizes fit one header slot, strips port IDs, assembles data slots into lines in three line registers
   * - ``tag_allocator``
     - free vector and answer vector of ``TAGS`` bits each in four banks, up to two allocations and one free a cycle, class limits, allocation hold
   * - ``tag_table``
     - four 256x32 banks holding the requester port ID (12 bits), original tag (12), opcode class (4) and 4 bits written 0
   * - ``slot_former``
     - inserts host tags and packs the cycle's messages into one HBR header slot
   * - ``header_queue``
     - 128 header slots in two 128x64 two-port register files side by side
   * - ``data_buffer``
     - 128 lines of 64 bytes in two banks selected by line index bit 0, each bank two 64x256 macros (low and high 32 bytes), used as a circular buffer in header order
   * - ``packer``
     - builds each host flit from the flit header, header slots, data slots owed to earlier headers and a zero trailer, and sends it as two half flits
   * - ``lookup_port``
     - one lookup a cycle at a fixed latency, restores port ID and tag, frees the tag
   * - ``credit_return``
     - grants and returns fabric credits for the request and snoop classes, takes the configuration when the core is enabled
   * - ``control_registers``
     - AXI4-Lite slave on ``clk_axi``, configuration registers, synchronous reads of the core's status and counters
   * - ``clock_reset``
     - AXI clock gate, reset synchronizers, test-mode control

SRAMs, clock gates and synchronizers are used only through wrappers.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Contains
   * - ``sram_64x256``
     - one ``fakeram7_64x256`` (data buffer)
   * - ``sram_256x32``
     - one ``fakeram7_256x32`` (tag table bank)
   * - ``sram_128x64_2p``
     - one ``fakeregfile_128x64`` with one write and one read port (header queue)
   * - ``clock_gate``
     - one ICG cell with a test enable
   * - ``reset_sync``
     - a two-stage reset synchronizer with a test-mode bypass

Registers that need a reset use a synchronous one, because no ASAP7 scan flop has an asynchronous reset.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a half flit is accepted.
The slot kinds are decoded on the way from the pins to the ingress register, so they are known in cycle 1.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Cycle of the first message
     - Cycle of the last message of a full half flit
   * - ingress register and slot decode
     - 1
     - 1
   * - message extraction and port-ID strip
     - 2
     - 5
   * - tag allocation
     - 3
     - 6
   * - slot former and header queue write
     - 4
     - 7
   * - header queue read and packer slot assembly
     - 5
     - 8
   * - host output register
     - 6
     - 9

A half flit of seven REQ needs four extraction cycles at two allocations a cycle, and a half flit of fourteen RSP needs four at four messages a cycle.
An idle packer starts a flit in any cycle.
It holds the flit header, which fixes the kinds of slots 1 to 14, until the last header slot of the fabric half flit in extraction has been formed, so that all its messages leave in one host flit.
The hold lasts at most 4 cycles. After that the packer starts the flit with the slots it has, so that an allocation held for want of a free bank cannot stall the host link, and the rest of that half flit's messages go into the next flit.
The last message therefore reaches the output register in cycle 9.
When its header slot falls in the second half of the host flit, after the first half and the data slots owed to earlier headers, it leaves up to 3 cycles later.
Waiting behind an earlier flit or behind a held allocation counts as contention and is outside the transit limit.

Rates
-----

The block sustains one host flit every four cycles.
Each unit has the capacity for that rate, as the table shows.

.. list-table:: Rates
   :header-rows: 1

   * - Resource
     - Capacity per cycle
     - Demand at one host flit every four cycles
   * - fabric ingress
     - one half flit (7 payload slots)
     - about 3.5 slots, in bursts of up to 7
   * - unpacker
     - 4 messages of at most 4 HBR units in all
     - 4 small or 2 large messages
   * - tag allocator
     - 2 allocations, 1 free
     - 2 with a header slot of requests
   * - header queue
     - 1 write and 1 read of one slot
     - at most 1 header slot
   * - data buffer
     - 2 line accesses (one per bank)
     - 0.78 reads and 0.78 writes with all-data traffic
   * - host egress
     - one half flit every two cycles
     - the same

With all-data traffic the fabric sends a header slot of two data headers (two PBR units each) followed by their eight data slots, so 4.5 slots carry one line.
The slot former writes one HBR header slot per cycle from one cycle's messages, and the host side keeps the same 4.5 slots per line.
The 14 payload slots of a host flit then carry 14/4.5 = 3.1 lines.
At one flit every four cycles that is 0.78 line writes and 0.78 line reads a cycle, against two accesses a cycle in the data buffer.
``test=workload`` measures ``flit_interval_cycles``, and ``test=all_data`` reports lines per host flit beside it (to be measured: bench runs).

Line assembly
~~~~~~~~~~~~~

A half flit of seven data slots can touch three lines, two of them in one bank.
For example, line 100 (bank 0) holds two of its four slots when such a half flit arrives.
The seven slots complete line 100, fill line 101 and open line 102.
Lines 100 and 102 both belong to bank 0, and neither can be written while the packer reads that bank, so two bank-0 lines and one bank-1 line wait at once.
Line assembly therefore has three line registers.
When all three wait, it holds the ingress through the skid register and ``fab_rx_ready``.
Back-to-back data half flits bring up to 1.75 lines a cycle (7 slots of 4), against about 1.2 free write accesses (two less 0.78 reads), so this hold is part of normal full-rate operation.

A data-buffer line is counted as used when line assembly opens it for its first data slot, not when its header is extracted.
Every counted line then holds data whose header has already been taken, so the packer can always drain it.
Line assembly also holds the ingress while the buffer has no line free to open, which is normal back-pressure when the host is slower than the fabric.
An earlier rule reserved lines when the header was extracted and held a half flit until all its headers fit.
Once the fabric owed about 128 lines, the held half flit waited for lines that only the data queued behind it could free, and the random bench run hung (seeds 1, 2, 4 and 6 at 768 tags).

Tag loop and lookups
--------------------

The tag pool is split into four banks on the low tag bits: bank = tag[1:0] and index = tag[9:2].
Each bank holds ``TAGS``/4 entries in one 256x32 macro, which takes one access a cycle.
Two allocations in one cycle must therefore use two banks, and neither may be the bank that the lookup in flight reads.

The allocation loop closes in one cycle.
Four 256-bit find-first units search the four banks of the free vector in parallel.
Up to two eligible banks (a bank with a free bit that is not the lookup's bank) are chosen in rotation.
The chosen bits are cleared, and the free from the same cycle's lookup is set.
A tag freed in one cycle can be allocated in the next.

Tags are granted in message order, and the grants of a cycle are a prefix of its requests.
With one eligible bank only the earlier request is served, and the later one waits for the next cycle.
With none, both wait in the allocation stage, which holds extraction and, through the skid register, ``fab_rx_ready``.
The hold is needed because credits guarantee free tags by count, not by bank.
A rule that granted two requests only when two banks were eligible would deadlock when all free tags sit in one bank.
For example, with the pool full the host answers tags 0x002 and 0x006, both in bank 2, and the fabric spends the two returned credits on two requests.
Nothing obliges the host to free a tag in another bank before it has seen those requests, so the pair would wait forever.
With prefix grants the two requests take tags 0x002 and 0x006 in two consecutive cycles.
Two allocations a cycle are a peak rate, reached while two eligible banks hold free bits.

.. list-table:: Lookup and allocation timing
   :header-rows: 1

   * - Cycle
     - Lookup
     - Allocation
   * - 0
     - ``lkp_req_valid`` and ``lkp_req_tag`` are registered at the end of the cycle, with the tag decoded into its bank and index fields and the core's running state sampled beside it
     - 
   * - 1
     - the bank is known from the register, and the free and answer vectors are checked and updated at the end of the cycle
     - grants are decided without the lookup's bank
   * - 2
     - the tag table bank is read at the end of the cycle from an alignment register
     - the grants of cycle 1 write the tag table at the end of the cycle, and a tag freed in cycle 1 can be granted
   * - 3
     - the response is registered at the end of the cycle
     - a tag granted in cycle 2 is written at the end of the cycle
   * - 4
     - ``lkp_rsp_valid`` and the fields are valid
     - 

Because the allocations decided in cycle 1 leave out the lookup's bank, their writes in cycle 2 never meet the lookup's read.
A reallocated tag is written one cycle after its old entry was read.
Sampling the running state in cycle 0 gives the same outcome as in cycle 1, because the core starts running only while no tag is allocated.

Some requests are answered by two host messages with the same tag, for example a read's GO and its data, in either order.
The answer vector holds one bit per tag, set at allocation when the opcode class has two answers (see Interface, Messages, for the answer count of every class).
The first lookup of such a tag returns the entry, clears the bit and frees nothing.
The last lookup frees the tag and returns one credit of its class.
The outcomes of every lookup, including errors, are listed in Interface, Tags and lookups.

Credits
-------

When the core starts running, ``credit_return`` grants the two class limits as credits and afterwards returns one credit for every freed tag (see Interface, Credits).
It keeps a count of granted and unspent credits for each class, and the unpacker drops a REQ or BISNP that arrives while its class count is 0.
It grants up to 15 credits of one class a cycle and alternates between the classes while both have credits to grant, so the limits take the time that Interface, Credits gives.
The fabric keeps its own counts of this port's credits and must reset them together with the core.

Configuration and enable
------------------------

You configure the block through the AXI4-Lite registers (see Interface, Registers).
Write ``REQ_LIMIT`` and ``SNP_LIMIT``, then set ``CTRL.ENABLE``.
The core takes the limits when it sees ``ENABLE`` rise after a core reset, checks that their sum fits ``TAGS``, and either starts running or sets ``STATUS.LIMIT_ERROR`` (see Interface, Configuration).
While it runs, the core ignores further writes to ``CTRL`` and the limits, because a change of limit with tags in flight would leave the credit counts inconsistent with the pool.
To change the limits you reset the core.
``LIMITS_ACTIVE`` shows the limits in force.

Resets
------

Each clock domain has its own reset.
A reset of one domain alone leaves the other running.

The reset synchronizers pass both edges of the reset through their two stages.
The domain's logic and its handshake gates see only the synchronizer output, so every change that a neighbor or a register sees is launched by the clock.
This replaces an earlier plan of asynchronous assertion, in which a reset could have changed ``fab_rx_ready`` inside the setup window of a neighbor's registers and reached the synchronous reset inputs of the block's own registers at any time.
The cost is that a transfer can still complete at the edge before the reset reaches the logic (edge R in Interface, Resets), but never while the domain is in reset.
In test mode the bypass drives the reset directly from the pin.
The core's port gates take the synchronizer output on a net of their own, buffered apart from the net that resets every core register, so that the 1,024 host data gates do not sit at the end of the largest tree in the block.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties every queue, frees every tag and clears the credit counts, status and counters (see Interface, Resets).
The macros are not cleared, because no entry is used before it is written again.
The host and the sibling may still hold answers for the old tags, and the fabric and the host link may be part-way through a flit.

After a core reset the block therefore discards all ingress and sends nothing until it has seen ``ENABLE`` low and then high, and every lookup returns the error flag and frees nothing until then.
Holding back credits alone would not be enough.
A host flit can end with a data header whose four data slots were still owed when the reset came.
Only requests wait for credits, so data traffic could resume before the enable, and the host would attach the first new line to the old header.
Software sets ``ENABLE`` again only after the fabric and the host link have dropped partial flits and owed data, and after the host link has been reset or has answered every old tag (see Integration notes, Resets).
``STATUS.WAIT_LOW`` shows that the core waits for ``ENABLE`` to go low.
Once running, the unpacker still discards ingress until the first half flit with ``fab_rx_first`` high, and drops and counts data slots that no header owns (see Interface, Ingress).

AXI reset alone
~~~~~~~~~~~~~~~

An AXI reset returns ``CTRL``, ``REQ_LIMIT``, ``SNP_LIMIT`` and the AXI slave to their reset state.
A running core goes on with the limits that it took, so traffic is not disturbed.
Status and counters belong to the core and keep their values.
An AXI transfer under way at edge R is abandoned, so the AXI master is reset with the block.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The reset must pass the two synchronizer stages, and the synchronous resets then need one more edge to act.
Every register takes its reset value at that one edge, so no pipeline needs further cycles to drain.
That is three cycles of the domain's clock, and one more if the first stage samples the falling edge late.
The core reset is rounded up with margin to 8 ``clk`` cycles.
The AXI reset needs the same count in ``clk_axi`` cycles, 8, which is 16 ``clk`` cycles, and ``clk_half_en`` must keep running for ``clk_axi`` to tick.
Interface, Resets gives both lengths as the contract.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - A0
     - B0, B1 and compact
     - C0
     - Modes
   * - ``clk``
     - port at the south-west corner
     - 926 ps
     - 889 ps
     - 833 ps
     - func
   * - ``clk_axi``
     - clock gate on ``clk``, enabled by ``clk_half_en``
     - 1,852 ps
     - 1,778 ps
     - 1,666 ps
     - func
   * - ``clk``
     - port at the south-west corner
     - 10 ns
     - 10 ns
     - 10 ns
     - shift, capture

``clk_axi`` is a generated clock on the gate output with edges 1, 2 and 5 of ``clk``.
The AXI ports are constrained against it.
Paths between ``clk`` and ``clk_axi`` are single-cycle synchronous paths and are timed by the tool, with no exception.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - func
     - 0
     - 0
     - functional operation
   * - shift
     - 1
     - 1
     - scan shift at 100 MHz through 16 chains of SDFH flops, stitched by location
   * - capture
     - 1
     - 0
     - scan capture at 100 MHz

In shift and capture the AXI clock gate is forced open and the reset synchronizers are bypassed.
Every wide register with an enable is clock-gated by an ICG cell behind the ``clock_gate`` wrapper.
The ingress and skid registers are the exception to gating on a load.
Their gates open from registered state alone, so that ``fab_rx_valid`` reaches no clock-gate enable.
The ingress gate opens whenever the ingress register is free, and the skid gate whenever the skid register is empty and the ingress register is held.
A register that opens without a load takes the values on the pins while its valid flag stays low, and nothing reads it then.

Setup uncertainty is 3% of the period and hold uncertainty 8 ps.
OCV is 5% early and late.
Setup is met at SS (0.63 V, 100 C), and hold at SS and FF.
The SRAM views are typical only, so they get a 10% derate and every figure that rests on them is an estimate.

.. list-table:: Port budgets (input or output delay as a share of the port clock's period)
   :header-rows: 1

   * - Interface
     - Clock
     - Input
     - Output
   * - fabric ingress
     - ``clk``
     - 50%
     - 50%
   * - credit return
     - ``clk``
     - 
     - 50%
   * - host egress
     - ``clk``
     - 40%
     - 40%
   * - lookup
     - ``clk``
     - 45%
     - 45%
   * - AXI4-Lite
     - ``clk_axi``
     - 35%
     - 35%
   * - ``clk_half_en``
     - ``clk``
     - 50%
     - 
   * - scan
     - ``clk`` in shift
     - 50%
     - 50%

Every port is driven by a BUFx4 cell and loaded with 5 fF.
The budgets count from the mean clock arrival at the registers.

Main margins
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Limit
     - Margin
   * - lookup latency
     - 4 cycles
     - 5 cycles
     - 1 cycle
   * - transit of the last message of a half flit
     - 9 + 3 cycles
     - 12 cycles
     - none
   * - slot decode on the ingress input path at 889 ps
     - to be measured: placed timing at SS
     - about 435 ps
     - to be measured
   * - header queue read in the pack cycle at 889 ps
     - 240 ps (estimate)
     - 889 ps
     - about 620 ps for pack steering
   * - line registers
     - 3
     - 3 needed
     - none

The lookup latency is fixed, because the sibling aligns its data to it.
The spare cycle is kept in reserve and is not used without a change of the contract.

Transit has no spare cycle.
A stage added anywhere between the ingress register and the host output register must be taken out elsewhere.

The fabric's input delay is half the period, so at 889 ps about 435 ps remain after the ingress register's setup time.
The setup uncertainty (27 ps), the 5% late derate and the port register's offset from the mean clock arrival (up to 30 ps) also come out of this.
What is left holds the slot-kind decode and the wire from the west pins.
No fabric input may reach a clock-gate enable.
The ingress gate drives about 1,100 registers and sits near the root of the tree, where its clock pin sees the edge about 150 ps before the mean register arrival, and the ICG needs 44 ps of setup at SS.
With the enable taken from ``fab_rx_valid``, that path missed setup by 43 ps at 926 ps on the second full layout.

The header queue read and the pack steering share one cycle.
The kit's typical view of the register file gives 218 ps from ``rclk`` to ``rdata_out``, and the 10% derate makes it 240 ps.
At 889 ps, less 27 ps of setup uncertainty, about 620 ps remain for steering header slots into the 1,024-bit half flit and for the output register's setup.

Line assembly needs three registers, as derived under Rates, and has none spare.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Use
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - ``sram_64x256``
     - data buffer, two per bank
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - ``sram_256x32``
     - tag table, one per bank
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - ``sram_128x64_2p``
     - header queue, low and high 64 bits of a slot

The ten macros cover 6,224 + 1,404 + 562 = 8,190 um2.
All their pins lie on the west edge on M4, so orientation R0 faces the pins west and MY faces them east.
The project writes its own simulation models of the three macros.
For ``fakeram7_64x256`` the kit ships only an empty stub, its model of ``fakeram7_256x32`` ORs each write into the old word, and its model of ``fakeregfile_128x64`` has the ports of a single-port RAM.

Floorplan
---------

The outline is 1.6 times as tall as it is wide, with the long edges facing west and east.
Utilization counts cells and macros over the core area.
It is 52% at floorplan for A0 and for the ECO revisions built on its layout, B0, B1 and C0, while the compact derivative has a figure of its own.
The first estimate of about 7,000 um2 of standard cells gives 7,000 + 8,190 = 15,190 um2, and a core of 15,190 / 0.52 = 29,210 um2.
At 1.6:1 that is about 135 um wide and 216 um tall.
The macros then take 28% of the core, and the standard cells fill about a third of the rest, which leaves room for the crossbars.
The first synthesis replaces this estimate, and the outline is derived again from its cell area.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - First estimate
     - From the first synthesis
   * - standard-cell area
     - about 7,000 um2
     - 8,936 um2
   * - instances
     - about 48,000
     - 72,048
   * - core width x height
     - 135 x 216 um
     - 143.424 x 228.960 um

The second column is the synthesis of the frozen RTL (see RTL freeze), which gives this outline.

.. list-table:: Outline at the RTL freeze
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 147.744
     - 233.280
     - 34,466
   * - core
     - 143.424
     - 228.960
     - 32,838

Utilization at floorplan is 52.2%, and the die adds a 2.16 um margin on each side for the pins.

Pins
~~~~

Each port's edge is given in Interface, Ports.
The pins lie on the edge that faces their neighbor.

* The fabric ingress and credit-return pins run along the west edge below the tag banks, on M4 and M6.
  The 132 um below the banks hold about 4,800 tracks on the two layers for 1,033 pins.
* The host egress pins occupy the middle of the east edge, on M4 and M6.
  The 122 um between the two data-buffer pairs hold about 4,460 tracks for 1,027 pins.
* The lookup pins sit on the north edge east of the tag banks, on M5 and M7.
* The AXI, reset, test and ``clk_half_en`` pins sit on the south edge west of the south-east data-buffer pair, on M5 and M7, with ``clk`` at the south-west corner.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The four tag banks form a 2x2 group in the north-west corner, oriented MY so that their pins face east.
A 5 um channel between the two columns gives the west column's pins their access.
The two banks of a column stand 2.16 um apart, because each bank's lowest read-data pin lies 0.048 um above its edge, nearer than the 0.072 um that M4 must keep from the bank below.
The group is 21.7 um wide and 86.2 um tall.
The allocator and the lookup pipeline sit east of the banks, under the lookup pins, and the unpacker sits beside the fabric pins in the west third.

The data buffer forms two pairs toward the east edge.
Bank 1 lies along the north edge in the north-east corner and bank 0 along the south edge in the south-east corner.
Both macros of a pair are R0.
The outer one is flush with the east edge, and a 15 um channel separates it from the inner one, whose pins face the core.
Each pair is 81.5 um wide and 46.8 um tall, so the two pairs leave the middle 122 um of the east edge for the host egress pins.

The header register files stand in the center, between the slot former and the packer.
The packer fills the center-east between the two data-buffer pairs.

The 1,024-bit unpack and pack crossbars congest the middle of the block.
You judge the floorplan on the global-route congestion map (to be measured: global route).
Moving the register files or widening the channels comes before any other change.

Clock tree
----------

The tree starts at the south-west corner and runs a trunk on M6 and M7 with a non-default rule toward the center, where it is balanced.
The rule doubles the spacing and keeps the minimum width, because the kit forbids M6 and M7 wires whose width is an even multiple of the minimum.
The SRAM clock pins get no macro tree of their own and hang on the register tree, which balances the macros with the registers that they exchange data with.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Target
   * - insertion delay
     - 350 ps or less, also at the far data-buffer corners
   * - skew
     - 80 ps or less
   * - port registers (fabric, credit, host, lookup, AXI)
     - within 30 ps of the mean arrival, at SS and FF

The fabric registers on the west edge sit near the root and the host registers on the east edge far from it, so the tree is balanced for both.
B0 cannot rebuild the tree, so A0 must meet these targets as built.
The figures come from each full sign-off run and from the project's own clock skew script (to be measured: clock tree synthesis and full sign-off).

Power grid and IR drop
----------------------

The grid has M1 and M2 followpins, M5 and M6 straps at a 10.8 um pitch, and M7, M8 and M9 straps at a 10.8 um pitch, whose M9 pieces are the block's supply pins.
At a 21.6 um pitch for M7 to M9, no M7 strap crossed the eastern header register file, and sign-off read a drop of 4.3% on VDD there (run 10 in runs/).
Each macro's M4 power pins are joined to M5 by a macro grid.
Signals use M1 to M7.

Static IR drop is at most 3% per rail, which is 21 mV at 0.7 V.
The budget assumes 3 mW for each 64x256 macro and 1.5 mW for each other macro, which is 21 mW for the ten macros.
The standard-cell power comes from the activity of ``test=workload`` (to be measured: full sign-off).

Closure plan and B0 headroom
----------------------------

LVT is the main flavor.
SLVT is used only where a path needs it, and A0 stays at or below 20% SLVT so that B0 has room under the cap of 32%.

Long paths are fixed in the RTL before the first full pass, until placed timing at SS with scan flops, clock gates, OCV and uncertainty is within about 5% of 926 ps.
Placed timing is also read at 889 ps, and a path that misses there by more than sizing can recover is fixed in the RTL before the freeze.
After detailed routing the flow extracts the wires and repairs slew, setup and hold on them in up to three ECO rounds, each of which routes again only what it changed.
The first round also turns every AXI input port buffer into a delay cell (``HB4xp67``) so that those inputs meet hold at FF in the test modes, and it therefore runs on every layout, even one that meets every bar when first extracted.
The last misses are then taken by swapping LVT cells for their SLVT twins, which share outline and pins, so that no wire moves.

Moving from 926 ps to 889 ps takes 37 ps from every register-to-register cycle, and this is what the B0 rounds must recover.

B0 is reached by timing ECO rounds on the routed A0 database at 1.125 GHz.
RTL, macros, pins and the clock root stay fixed.
The B0 constraints read the A0 file with the period set to 889 ps, so the AXI clock is 1,778 ps and every port budget keeps its share of the period.
The setup uncertainty stays at 27.78 ps for ``clk`` and 55.56 ps for ``clk_axi``, because the specification's limits fix these values for both revisions.
That is 1.1 ps stricter than 3% of 889 ps.

Each round may add, move, resize or swap to another threshold voltage at most 3% of the standard-cell instances of the A0 database, which is 2,431 of its 81,064 (fill and tap cells are not counted).
Each kind is counted apart, and a round over the bound fails.
Each round is proved equivalent to the frozen RTL, signed off again with the same SLVT cap, and recorded with its WNS, TNS, hold slack and SLVT share.

Counter clear by ECO (B1)
-------------------------

B1 adds the counter clear of Interface, Counter clear (B1), to B0 as a functional ECO on the routed database of the last B0 round, at 889 ps and with the B0 constraints.
It is made the way a change is made on a taped-out block, so synthesis, placement and the clock tree are not run again on the block.
The RTL change is eco/b1/control_registers.patch, and make applies it to a copy of the tree, so that A0 and B0 still build from the frozen rtl/.

The patched RTL registers each clear on ``clk_axi`` (``clear_request``, five flops) and marks the second core cycle of the AXI cycle with one flop on ``clk`` (``clear_taken``), so that the AXI inputs stay off core paths.
A counter then takes ``saturating_add(0, step)`` in place of ``saturating_add(count, step)`` for one core cycle, which is the step itself.
The ECO builds exactly that at each counter flop's D pin.
With the core reset high and a clear taken, the flop takes the step bit (bits below the step's width) or 0, and otherwise its old next state, which already holds the reset.
The change is made at D because the old next-state logic and the read multiplexer share the inverters and hold cells on the counters' QN nets, so a change on the QN side would have had to split them.

The new paths are short.
The step inputs reach the new AO22 gates from registers through one inverter, and the clears through a NOR, so their hold was read at FF alone before sign-off (the finish stage, with both corners loaded, mixes the corners on ``clk_axi``).
The six flops are scan flops on the leaf nets of their neighbours (``response_valid`` on ``clk_axi``, ``no_credit_count[0]`` on ``clk``), and each group is stitched into its neighbour's chain, so chain 0 grows by five flops and chain 4 by one.
Every other cell is locked while the new cells are legalized, and only the nets whose pins changed are routed again.

The ECO may change at most 1% of A0's 81,064 standard cells, which is 810, with each kind counted apart, and the count fails a change over that bound.
B1's sign-off proves the layout equivalent to the patched RTL synthesized by the project's synthesis script, and it holds ports, pins, pin order, outline, placement and the clock tree to the B0 database, apart from the new flops on the tree.

Speed grade by ECO (C0)
-----------------------

C0 runs B1's function with ``clk`` at 833 ps and ``clk_axi`` at 1,666 ps.
It is reached by timing ECO rounds on the routed B1 database, so the RTL (the B1 tree), macro placement, pins, pin order, outline, clock root and clock tree are those of B1.
The C0 constraints are the B0 file read with the period set to 833 ps, so every port budget keeps its share of the period, and the setup uncertainty stays at the locked 27.78 ps for ``clk`` and 55.56 ps for ``clk_axi``.
That is 2.8 ps stricter than 3% of 833 ps.

Moving from 889 ps to 833 ps takes 56 ps from every register-to-register cycle, and 28 ps from the fabric input paths, whose external delay is half the period.
B1 meets setup unchanged down to 883 ps, so the rounds must recover about 50 ps at the worst endpoint.
The read of B1 at 833 ps before any round found the failing paths made almost only of LVT cell delay, with wires at 8% of it, and every one of them, the tag loop included, within reach of threshold swaps (run 25 in runs/).

Each round may add, move, resize or swap at most 3% of B1's 81,178 standard cells, which is 2,435, with each kind counted apart.
No round touches a clock-tree cell, clock gate or scan connection, and SLVT stays at or under 32% of the cells.
A swap that would take a cell's outputs under 10 ps of hold slack at FF in any mode is not made.
Each round is proved equivalent to the B1 RTL as synthesized, and timed in every mode at SS and FF with hold judged one corner at a time, since a session with both corners loaded gives ``clk_axi`` a latency that mixes them.

Compact derivative
------------------

The switch carries sixteen of these blocks, so every square micron of the block is paid for sixteen times.
The compact derivative is the B1 function in an outline about 15% smaller than A0's, at the switch core clock of 1.125 GHz.

.. list-table:: What the compact derivative is built from
   :header-rows: 1

   * - Item
     - Source
   * - RTL
     - the frozen RTL with B1's counter-clear patch, ``TAGS`` = 768
   * - macros
     - all ten, at full size
   * - netlist
     - B1's, from the project's synthesis script
   * - bench
     - B1's
   * - constraints
     - the B0 constraints at 889 ps, in func, shift and capture
   * - layout
     - its own, from floorplan to GDS

It is a new implementation from the netlist and not an ECO, so its sign-off holds it to no earlier database and its configuration has no frozen table.
A0, B0, B1 and C0 keep their layouts and their sign-offs unchanged.

Outline
~~~~~~~

The floorplan script does not start from a utilization target.
It reads the specification's die limit of 29,296 um2 and takes the largest die within it at 1.6:1.
The core steps on A0's grids of 0.432 um in width and 2.16 um in height, and the die adds A0's pin margin of 2.16 um on each side.

.. list-table:: Compact outline (floorplan run of commit ``dc68a98``)
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 135.216
     - 216.000
     - 29,206.7
   * - core
     - 130.896
     - 211.680
     - 27,708.1
   * - core outside the macros
     - 
     - 
     - 19,517.4

The area outside the macros is 21% less than A0's 24,648 um2, more than the outline's 15%, because the 8,190.7 um2 of macros do not shrink.
With the 8,951.6 um2 of cells that synthesis gives, utilization at floorplan is 61.9%, the derivative's own figure, against A0's 52%.
Once placed and repaired, the cells should fill about 69% of the core, judging by A0's 11,029 um2 of cells after repair (run 08 in runs/).

Pins
~~~~

Every pin keeps its A0 edge, layer and order, so the chip top changes only the pin positions, which scale with the edges.
The spans run along each edge from the die's south-west corner and come from the floorplan of commit ``cbc9269`` (run 32).

.. list-table:: Compact pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Pitch (um)
   * - west
     - 1,027 fabric ingress
     - M4, M6
     - 3.16 to 121.68
     - 0.115
   * - west
     - 6 credit return
     - M4, M6
     - 121.68 to 125.68
     - 0.667
   * - east
     - 1,027 host egress
     - M4, M6
     - 52.96 to 163.04
     - 0.107
   * - north
     - 41 lookup
     - M5, M7
     - 25.86 to 49.52
     - 0.577
   * - south
     - ``clk``
     - M7
     - 2.16 to 3.16
     - 
   * - south
     - 143 AXI, reset, test, scan and ``clk_half_en``
     - M5, M7
     - 24.16 to 49.52
     - 0.177

The host row spans 110.08 um, against 120 um in A0.
That is the core height less both data-buffer pairs and a clearance of two macro halos at each end of the row.
The south row starts 22 um east of the core's corner, where A0's starts 2 um from it.
After the clock tree, the first compact layout overflowed in the south-west corner, where the AXI, reset and test logic stood beside the fabric ingress column (runs 30 and 32), so the row moves clear of that column.

Macros
~~~~~~

The macros keep A0's arrangement, and their positions follow the core.
The tag group stands in the north-west corner, MY, with its 5 um channel.
The data-buffer pairs stand in the north-east and south-east corners, R0, with the 15 um channel and the outer macro flush with the east edge.
The header queue stands in the center.
The allocator and the lookup pipeline have 27.7 um of north edge between the tag group and the north-east pair, against 40.2 um in A0.

Power grid
~~~~~~~~~~

The grid is A0's, with M5 straps added over a west band and an east band, each 34% of the core width.
Each added strap lies midway between two of the core's M5 straps, and the floorplan places four in each band.
The middle third keeps A0's pitch, because the crossbars route through it on M5.

The same cell power on 21% less area raises the cell current density by about 26%.
B1 reads 1.94% on VDD and 2.35% on VSS (run 19 in runs/), which on A0's grid would become about 2.4% and 2.95% against the limit of 3%, with no room left for the tree and the repair.
The grid is therefore sized for about 2.6% on each rail.
The estimate made before the first route and the drop read on the first routed pass are recorded as runs in runs/.

Clock tree
~~~~~~~~~~

The tree comes from A0's builder with A0's structure, and its root stays at the south-west corner.
The targets of Clock tree apply unchanged.
Clusters hold at most 16 sinks within 30 um, against 20 sinks within 40 um in A0, so that each leaf buffer drives less load.

Every revision reads 59.9 ps of clock-pin slew at TT against the bar of 60 ps, and port registers up to 28.5 ps from the mean arrival against 30 ps (runs 15, 19 and 26 in runs/).
The compact tree aims at 55 ps and 25 ps, while the checks stay at 60 ps and 30 ps.
The slew bar applies at the typical corner only, because the constraints set no clock-path slew limit.

Placement and closure
~~~~~~~~~~~~~~~~~~~~~

Global placement runs at a target density of 0.73, against 0.60 in A0.
The global router keeps 15% of each layer's tracks for detailed routing, against 25% in A0, because the fabric ingress column along the west edge carries 15% more pins per micron than A0's and overflowed at 25% once the clock tree and its hold repair had added a tenth to the cell area there (run 30).
On the compact core the placer reports 66.7% utilization of the area it places on (placement of commit ``dc68a98``), against 50.8% in A0's placement.

Closure follows A0.
The flow repairs after placement and after the clock tree, repairs the routed block in ECO rounds on its extracted wires, and then swaps the last misses from LVT to SLVT.
SLVT stays within the cap of 32%, and the project's SLVT check holds it to A0's plan of 20%.
In run 32 the routed rounds made the reset fan-out from the core reset synchronizer to ``host_tx_data`` slower each time, and the layout misses output setup by 44.3 ps and the slew limit on 12 pins of that fan-out, so it is not signed off yet.
One more routed round after the threshold swaps, in which ``repair_design`` split that fan-out with one buffer, met setup on estimated wires but missed it by 88.8 ps once routed and extracted (run 33), so the compact flow ends with the threshold swaps.

Building it
~~~~~~~~~~~

You build and sign off the derivative with the targets below.

.. list-table:: Compact targets
   :header-rows: 1

   * - Target
     - What it does
   * - ``make compact``
     - builds the derivative from B1's netlist to its views and then runs ``make compact-signoff``
   * - ``make compact-read``
     - reads the placed design at global route, before the clock tree, with usage by layer, placed utilization and setup at 889 ps
   * - ``make compact-signoff``
     - runs the sign-off of signoff/kerf_epc_compact.toml and the project's own checks on the compact layout

The layout, GDS, netlist and Liberty views at SS and FF go to build/compact/final, and the views for chip integration go to build/handoff/compact.

Tag pool size
-------------

``TAGS`` sets how many requests can wait on the host round trip, and it sets the block's size through the free and answer vectors and the find-first units.
In this banking it can range from 768 to 1,024 in multiples of four, because each bank holds at most 256 entries and the host tag is 10 bits wide.
1,024 is planned.

The value is set from the first synthesis to come nearest about 48,000 instances.
No logic is added to reach a size, and no function is cut.

.. list-table:: Size against ``TAGS`` (``make synth``, SS LVT cells, before placement)
   :header-rows: 1

   * - ``TAGS``
     - Instances
     - Flops
     - Cell area (um2)
     - Tag allocator instances
   * - 1,024
     - 77,357
     - 11,663
     - 9,539
     - 20,533
   * - 768
     - 71,579
     - 11,151
     - 8,917
     - 14,799

Both ends of the range stay far above the estimate, so ``TAGS`` is set to 768, the value nearest to it.
The estimate of 48,000 assumed about 7,000 um2 of cells, and the cell area is 27% above that.
The instance count is 49% above it, mostly because the only flop with a scan twin (``DFFHQNx1``) has an inverted output, which costs about 9,200 inverters, and because the packer and unpacker crossbars, about 22,000 and 21,000 instances, are larger than planned.
Macro area is 7,996 um2 in the kit's views.

At ``TAGS`` = 768 and the RTL of the first placement that met 926 ps (run 04 in runs/), synthesis gives 72,048 instances and 8,936 um2 of cells.
The floorplan script derives the outline from that area, the macros, 52% utilization and the 1.6:1 shape: a core of 143.424 x 228.960 um (52.2%) in a die of 147.744 x 233.280 um.
The outline was recomputed from each synthesis until the RTL was frozen, and it now stays fixed.

RTL freeze
----------

The RTL was first frozen at commit 72ccbd1.
One change followed, for the setup miss of the fabric valid at the ingress clock gates that the sign-off of the second layout reported (runs 12 and 13 in runs/): the ingress and skid gates open from registered state.
The RTL is now frozen at commit afc126b, and rtl/ has not changed since.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, which its commit message and run record give.
B0 keeps this RTL, and its changes are made by ECO on the routed A0 database.
B1 changes ``control_registers`` by a patch that make applies to a copy of the tree, and rtl/ stays as it is.

Protocol models
---------------

Two Murphi models check the tag protocol before and beside the RTL, and ``make model`` runs them with rumur (outside CI).
Each has seeded faults, and every fault must be caught by the property that it was seeded against.

The message model follows fabric credits, allocation, host answers with one or two messages per tag, lookups, frees, credit return, the enable and a core reset, with 4 tags in 2 banks, limits of 3 requests and 1 snoop, and 2 messages in flight.
A message that a state does not expect is an error.
It checks that no tag is owned twice, that a lookup returns the owner, that credits are conserved, that every credit has a free tag, that requested tags are granted without further frees, and that every credit comes home once the fabric stops.

The pipeline model follows the tag loop cycle by cycle, with 6 tags in 4 banks, two allocation lanes and a lookup latency of 4.
It holds the free vector, the answer vector, the bank exclusion of the lookup in cycle 1, the allocation hold, same-cycle frees, and the tag table's read and write timing.
It checks that a granted tag was free, that two grants never share a bank or take the lookup's bank, that a table read and write never meet in one bank, that a lookup reads the entry written for its owner and answers exactly four cycles after the request, and that held requests are granted without further frees.

The models settled these rules, and the RTL follows them.

* Grants are a prefix of the requests in message order. A rule that needed two eligible banks for two requests deadlocks, which the pipeline model shows with its fault 1.
* After a core reset the core grants nothing until ``ENABLE`` has been seen low and then high, and software sets ``ENABLE`` only once the host link no longer holds answers for old tags. Without this a stale answer frees a live tag.
* The fabric clears its credit counters for this port with the core. Otherwise credits are counted twice after a core reset.
* The first of two answers clears the answer bit and returns no credit. Only the last answer frees the tag.

The models leave out the data path, line assembly and the packer, the AXI domain, the counters, and the class of each tag beyond one or two answers.
The message model runs in about 10 s (846,915 states) and the pipeline model in about 90 s (5,950,392 states) on 4 threads.

Figures to be measured
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
   * - ``flit_interval_cycles``, ``lookup_latency_cycles``
     - bench, ``test=workload``
   * - ``transit_latency_cycles``
     - bench, ``test=transit``
   * - lines per host flit
     - bench, ``test=all_data``
   * - standard-cell area, instances, outline
     - first synthesis
   * - congestion
     - global route
   * - placed WNS at 926 ps and 889 ps
     - placement
   * - insertion delay, skew, port-register skew
     - clock tree synthesis, full sign-off
   * - WNS, TNS, hold slack, SLVT share, IR drop
     - full sign-off, A0 and each B0 round
