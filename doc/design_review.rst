Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, and a second review of the plan added SR-1 and SR-2.
Each row gives a case that was shown to fail, the fix that the Specification now contains, and the test or run that covers it.
The bench is ``tb/kerf_epc_tb.sv``, and its runs are named by ``test=``.
The status is that of the 1.0 release runs at commit ``556ad4a`` (run 18), in which ``signoff run --release`` gave SIGNOFF PASS for A0 and B0 with every bench run passing, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The limits fill the pool, every credit is spent, and the host frees two tags that both lie in bank 2 while the next lookup reads bank 2.
       The two requests paid for by the returned credits have no usable bank, and the fixed pipeline could not wait, so a request was lost or got a busy tag.
     - high
     - An allocation hold stops extraction and, through the skid register, ``fab_rx_ready``.
       Tags are granted in message order as a prefix of the cycle's requests, eligible banks are chosen in rotation, and the promise of a tag at once was dropped.
     - ``test=pool_limit``, with the pool at its limit and lookups in one bank.
       The formal proof ``tests/formal/tag_allocator.sby`` (``make formal``) states that every granted tag was free and that two grants use two banks other than the lookup's.
     - bench passes; the formal proof passes at ``TAGS`` = 768 and lacks four bank-count checks at 1,024 (run 24)
   * - DR-2
     - A read is answered by its data and its GO under one host tag.
       The first answer freed the tag, a new request took it, and the second answer returned the new owner and freed a live tag with a surplus credit.
     - high
     - An answer vector of ``TAGS`` bits is set at allocation from the opcode class.
       The first of two answers returns the entry and frees nothing, and the last one frees the tag.
       Interface, Messages gives the answer count of every class.
     - ``test=two_answers``
     - passes
   * - DR-3
     - A core reset alone frees every tag while the host still owes answers.
       Credits came back at once, a new request took tag 0x000, and the old answer for 0x000 freed the new owner.
       The reset also cut a flit, so later data slots shifted onto the wrong lines.
     - high
     - No credits until the core has seen ``ENABLE`` low and then high, every lookup returns an error and frees nothing meanwhile, and ``STATUS.WAIT_LOW`` shows the state.
       The unpacker discards ingress until ``fab_rx_first`` and drops and counts data slots without an owner.
       The integration notes say when software may enable again.
     - ``test=core_reset``
     - passes
   * - DR-4
     - An idle block takes one half flit of seven requests.
       At two allocations a cycle the last header slot reached the packer after the flit header had gone, and the message left in cycle 13 or 14.
     - high
     - Slot decode moved into the ingress cycle, and the header queue read and pack steering share one cycle.
       An idle packer starts a flit in any cycle and holds the flit header until the last header slot of the fabric half flit in extraction is formed.
       The worst case is 9 cycles plus up to 3.
     - ``test=transit``: one half flit of 7 REQ and one of 14 RSP, each at all four host-flit phases
     - passes
   * - DR-5
     - ``rst_core_n`` falls in a cycle with ``fab_rx_valid`` and ``fab_rx_ready`` high.
       Synchronous-reset logic kept ``fab_rx_ready`` high to the edge, the fabric completed the transfer and the half flit was lost.
       An AXI reset could likewise complete an AW handshake that never got a B response.
     - medium
     - Every handshake output is gated by its domain's synchronized reset, and by the bypass in test mode.
       SR-2 changed the gate from an asynchronous assertion to the registered synchronizer output.
       A transfer can complete at edge R, never while the domain is in reset (see Interface, Resets).
     - ``test=reset_timing``, ``test=axi_reset``
     - passes
   * - DR-6
     - Line 100 (bank 0) holds two slots when a half flit of seven data slots arrives.
       The slots complete line 100, fill line 101 and open line 102, also in bank 0, while the packer reads bank 0, and no second bank-0 line register existed.
     - medium
     - Three line registers, and a line-assembly hold through the skid register.
     - ``test=all_data``, with back-to-back data half flits at full egress rate and with ``host_tx_ready`` pulsed, and coverage of the hold
     - passes
   * - DR-7
     - A tree from the south-west corner can meet 350 ps insertion and 80 ps skew and still put the east host registers 60 ps after the mean arrival, which fails the sign-off bound on port registers.
       B0 cannot rebuild the tree.
     - medium
     - The clock plan targets 30 ps from the mean arrival for every port register at SS and FF.
     - the port-skew figure of every full ``signoff`` run (A0 and each B0 round), and ``scripts/clock_report.tcl`` at SS and FF (``make own-checks``)
     - met: port registers lie -28.4 ps at SS and -16.7 ps at FF from the mean arrival in A0 (run 15), and B0 keeps that tree (run 16)
   * - DR-8
     - ``clk_axi`` rises on every second core edge.
       A one-cycle event pulse launched between AXI edges is never counted, and two in a row count once, although timing and crossing checks pass.
     - medium
     - Status and error counters run on ``clk`` in the core and are read synchronously by the AXI slave.
     - ``test=counters``, at both phases of ``clk_half_en``
     - passes
   * - DR-9
     - With bank = tag[9:8], ``TAGS`` = 768 leaves bank 3 empty, so a lookup leaves only two banks.
       Limits of 1,024 and 1,024 grant 2,048 credits for 1,024 tags.
     - medium
     - Bank = tag[1:0] and index = tag[9:2].
       A limit sum above ``TAGS`` sets ``LIMIT_ERROR`` and grants no credits.
     - ``test=config`` for the limit sum, and ``tests/formal/tag_allocator.sby`` at ``TAGS`` = 768 and 1,024 (``make formal``) for the banks
     - bench passes; the formal proof passes at ``TAGS`` = 768 and lacks four bank-count checks at 1,024 (run 24)
   * - DR-10
     - Two data headers per fabric header slot and one HBR header slot formed per cycle give 14/4.5 = 3.1 lines per host flit, not the 3.3 that the plan stated.
     - medium
     - The rates table states 3.1 lines per flit, 0.78 line reads and writes a cycle.
     - ``test=all_data`` reports lines per host flit beside ``flit_interval_cycles``
     - passes, 3.04 lines per host flit
   * - SR-1
     - After a core reset alone, a host flit had ended with a data header whose data was still owed.
       Only requests waited for credits, so data traffic resumed before the enable and the host attached a new line to the old header.
     - high
     - After a core reset the core discards all ingress and sends nothing until it has seen ``ENABLE`` low and then high.
       The integration notes say to enable again only after the fabric and the host link have dropped partial flits and owed data.
     - ``test=core_reset``
     - passes
   * - SR-2
     - The asynchronous assertion of a reset reached running neighbors, with ``fab_rx_ready`` changing inside a neighbor's setup window, and reached the synchronous reset inputs of the block's registers at any time.
     - high
     - Both edges of each reset pass through the synchronizer stages, and the handshake gates and the logic use the registered output.
       The minimum reset length includes this delay.
       This changes the fix of DR-5.
     - ``test=reset_timing``
     - passes

Review of the B1 counter clear
------------------------------

The counter clear of B1 changes the Interface, so Interface, Registers and Counter clear (B1) were reviewed from the requirements and those sections alone before the sign-off of B1.
Edges are ``clk`` edges, with ``clk_axi`` rising at the even ones, and the clearing write is accepted at edge W.
The B1 bench runs its clear checks in ``test=counters`` of the patched testbench (eco/b1/bench.patch).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - Reads of a counter accepted at W and W+2.
       The old rule (a value from an edge at most two cycles before ``axi_rvalid``) let the read at W+2 return the old count, which the clear section forbids.
     - high
     - Registers now gives one edge: a counter read accepted at edge A returns the value taken at the ``clk`` edge before A.
     - ``test=counters``: reads accepted at W-2 and W return the old value, a read at W+2 the new one
     - passes (run 19)
   * - CR-2
     - A read and a clear accepted at the same edge W.
       The events counted at W appear neither in the read nor in the counter, so software cannot read rates without a loss.
     - high
     - No change to the function: the clear is registered on ``clk_axi`` so that the AXI inputs stay off the core's next-state paths.
       The Interface now says that a read and a clear at the same edge lose exactly the events counted at edge W.
     - ``test=counters``: for ``CNT_DISCARD`` and ``CNT_LOOKUP_ERROR``, one event counted at each edge from W-1 to W+3, of which only those from W+1 on are kept
     - passes (run 19)
   * - CR-3
     - A request without credit in a half flit taken at W-1.
       The text named the counting edge, which no port shows, so a bench could not predict whether the event survives.
     - medium
     - The Interface gives the counting edge of each counter in a table, and states that the order is free for the unpacker's three counters for half flits taken before W.
     - ``test=counters``: the same for the two exact counters, and half flits taken at each edge from W-1 to W+2 for the unpacker's three, whose events must all be kept
     - passes (run 19); a clear one cycle early is not caught on the unpacker's three counters, because their counting edge is not fixed
   * - CR-4
     - A driver that clears after each read runs on A0 and reads totals that grow to 65,535 as if they were rates.
       No register tells B1 apart.
     - medium
     - None, because the change may add no register.
       The Interface and the Integration notes say that software cannot tell the revisions apart by a register.
     - none, a documented limit
     - open, as documented
   * - CR-5
     - A counter write accepted at edge R of an AXI reset.
       The clear section said that ``axi_bvalid`` rises at W, while Resets says that handshake outputs are low after R.
     - medium
     - The clear section now says that such a write clears its counter and gets no response.
     - ``test=counters``: a counter write accepted at edge R, after which any response fails the run
     - passes (run 19)
   * - CR-6
     - AW offered at one edge and W four cycles later left edge W undefined.
     - medium
     - Registers now states that ``axi_awready`` and ``axi_wready`` rise together only after both valids are high.
     - ``test=counters``: clears with the address 4 ``clk_axi`` cycles before the data and the other way round, accepted one cycle after both valids
     - passes (run 22)
   * - CR-7
     - A second counter write offered while the first response waits on ``axi_bready``.
       The text gave no rule for when it is accepted.
     - medium
     - Registers now states that the readies rise only after an edge at which ``axi_bvalid`` was low, so a response taken at an edge keeps them low in the next cycle too.
     - ``test=counters``: a second clear offered while ``axi_bready`` holds the first response for 4 ``clk_axi`` cycles
     - passes (run 22)
   * - CR-8
     - A read and a write of one counter at one edge: Registers said old or new in free order, the clear section said old.
     - low
     - The free order now applies to RW registers only.
     - ``test=counters``: read accepted at W
     - passes (run 19)
   * - CR-9
     - A write to 0x022 could clear ``CNT_NO_CREDIT`` or be ignored.
     - low
     - The clear section says that the address must match exactly.
     - ``test=counters``: writes inside a counter's word but off its address (0x022 among them) clear nothing
     - passes (run 19)
   * - CR-10
     - A clear whose clearing edge is edge R of a core reset shows one cycle's events at R and 0 after.
     - low
     - The clear section now says that a clear at R or earlier acts as usual and one at R+1 to E+1 has no visible effect.
     - ``test=counters``: clears at R+2 and at E leave the events just after the reset counted, and clears at R and R-2 are followed by a read at R+1
     - passes (run 19, and run 22 with the read at R+1)
   * - CR-11
     - With ``test_mode`` at 1, ``clk_axi`` is ``clk``, so the clearing edge is no longer one before the next ``clk_axi`` edge.
     - low
     - The timing is stated for ``test_mode`` at 0.
     - none needed, since AXI is not used in test mode
     - closed by the text
   * - CR-12
     - A counter write during a core reset alone is accepted with OKAY, while no port may accept a transfer while the logic behind it is in reset.
     - low
     - The clear section says that the AXI slave keeps working during a core reset alone, and a counter write then has no visible effect.
     - ``test=counters``, the same clears inside a core reset as for CR-10
     - passes (run 19)

Review of the compact derivative
--------------------------------

The compact derivative keeps B1's function and changes only the layout, so its outline, power grid, clock tree and margins were reviewed from the requirements and Specification, Compact derivative, with each case worked by hand.
The status is that of the compact layout of run 32 and its whole sign-off, which fails on two checks that no row here covers (output setup and slew on the reset fan-out to the host egress outputs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CD-1
     - A tree at 55 ps of clock-pin slew at TT reads about 84 to 87 ps at SS, because the kit's BUFx4 has about 1.5 times its TT slew at SS.
       A bar of 60 ps at every corner would fail every revision.
     - medium
     - The bar is clock-pin slew at the typical corner, 60 ps for this kit, and no other corner has one, because the constraints set no clock-path slew limit.
       The compact tree still aims at 55 ps at TT.
     - the ``clocks`` check of the compact sign-off, and ``scripts/clock_report.tcl`` at SS and FF (``make compact-signoff``), which reads any clock-path limit from the constraints
     - passes: 37.6 ps at TT in the ``clocks`` check of the compact sign-off, where no other corner has a bar (run 32)
   * - CD-2
     - The area outside the macros falls from A0's 24,648 um2 to 19,517.4 um2, 21% and not 15%, because the macros do not shrink.
       The cell current density rises by about 26%, so B1's 2.35% on VSS would read about 2.95% on A0's grid, and M3 usage would rise from 57% to about 72%.
     - high
     - M5 straps are added midway between the core straps over the west and east bands, four in each, and the grid is sized for about 2.6% on each rail.
       The middle third, where the crossbars route on M5, gets none.
       Congestion is judged on the area outside the macros.
     - the ``ir`` check of the first routed pass and of the compact sign-off, on each rail, and the usage by layer in ``make compact-read``
     - passes: 2.14% on VDD and 2.25% on VSS in the compact sign-off; global route after the tree at 36.6% with M3 at 60.5% and no overflow, once the south pins moved and the router kept 15% of each layer (runs 30 and 32)
   * - CD-3
     - The compact core of 27,708.1 um2 holds 8,951.6 um2 of cells and 8,190.7 um2 of macros, 61.9%.
       A floorplan check that holds every level to 52% fails every compact floorplan, or has to be relaxed.
     - medium
     - The 52% start belongs to A0 and the ECO revisions on its layout.
       The compact utilization follows from the largest die within the limit and is derived in Specification, Compact derivative.
     - the floorplan check on the compact floorplan, held to the derivative's own figure, and the ``die_area_um2`` goal of the compact sign-off
     - passes: the floorplan check holds the compact floorplan to 61.9% in CI, and the ``die_area_um2`` goal passes (run 32)
   * - CD-4
     - A core of 131.9 x 210.8 um with margins of 2.16 um gives a die of 136.22 x 215.12 um, 29,304 um2, over the limit of 29,296 um2.
     - medium
     - The floorplan script derives the die from the limit, as the largest die within 29,296 um2 at 1.6:1 on A0's core grids, and the core from the die.
       Specification, Compact derivative gives both from the floorplan run.
     - the ``die_area_um2`` goal of the compact sign-off, and the outline and aspect checks of the floorplan check
     - passes: die 135.216 x 216.000 um, 29,206.7 um2, within the goal of 29,296 um2 (run 32)
   * - CD-5
     - The slot-decode margin at 889 ps was quoted from A0 as 435 ps, while 444.5 ps less 27.78 ps of setup uncertainty is 416.7 ps.
     - low
     - No change.
       The 435 ps is 444.5 ps less the ingress register's setup, and Specification, Main margins takes the uncertainty, the derate and the port-register offset out separately.
       B1 meets every fabric input path at 889 ps (run 19).
     - the fabric input paths at 889 ps in ``make compact-read``, and setup at SS in the compact sign-off
     - passes: -1.9 ps on the worst fabric input at ideal clocks in the placement read, and +7.3 ps of setup over every register endpoint, fabric inputs included, in the compact sign-off (run 32)
