Verification
============

The block is verified at its top level by a self-checking testbench, ``tb/kerf_epc_tb.sv``, which drives every port and compares what the block does against a transaction-level reference model, ``tb/kerf_epc_model.sv``.
Both were written from the Specification and the Interface, apart from the RTL.
``make bench`` builds the testbench with Verilator and runs it once for each run below, through ``signoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``test=workload``
     - sustained traffic at full rate, two allocations and one lookup a cycle where the traffic allows; prints ``flit_interval_cycles`` and ``lookup_latency_cycles`` and gives the activity for power
   * - ``test=transit``
     - whole half flits of 7 REQ and of 14 RSP on an idle block at every host-flit phase; prints ``transit_latency_cycles`` and checks that a half flit leaves in one host flit
   * - ``test=pool_limit``
     - the pool at its limit with free tags in one bank and lookups in that bank (DR-1), a lone held request, the packer's 4-cycle hold, and a lookup of every tag value with the pool full
   * - ``test=two_answers``
     - double answers of every class, in either order (DR-2)
   * - ``test=core_reset``
     - a core reset alone in mid-traffic, with data still owed to a header (DR-3, SR-1), and traffic in the first cycle after it
   * - ``test=reset_timing``
     - both resets at their minimum length, alone and together, from random states and at each core cycle of an AXI cycle (DR-5, SR-2), and the test-mode bypass
   * - ``test=axi_reset``
     - an AXI reset alone in mid-traffic and an access in the first cycle after it
   * - ``test=all_data``
     - back-to-back data half flits with the host ready held and pulsed (DR-6), lines per host flit (DR-10), and the fabric owing 168 lines
   * - ``test=counters``
     - requests without credits and lookup errors counted at both phases of ``clk_half_en`` (DR-8), and a flit start with nothing in extraction
   * - ``test=config``
     - register access, the limit check (DR-9), writes while running, and a lookup of every tag value with the pool empty
   * - ``test=errors``
     - ingress before the core runs, second halves without a first, reserved slot kinds and message types, orphan data, an abandoned flit, and counter saturation
   * - ``test=random +seed=1``
     - random traffic, host back-pressure, lookups and gaps in rounds, then a drain

Results
-------

The figures are from commit ``1250043`` unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Command
   * - testbench, 12 runs
     - 12 pass, 0.5 s of simulation together
     - ``make bench``
   * - mutants, default draw
     - 30 of 30 and 19 of 20 caught
     - ``make mutants``
   * - mutants, second draw
     - 28 of 30 (one set aside) and 20 of 20 caught
     - ``signoff run signoff/kerf_epc.toml --only lock,design,bench,mutants --seed 2``
   * - line and branch coverage
     - 100% of lines and 100% of branches
     - ``signoff run signoff/kerf_epc.toml --only lock,design,bench,coverage``
   * - testbench on the synthesized and final netlists, from three random starts and from all ones
     - 24 of 24 items pass (commit ``afc126b``, final layout of run 14, sign-off run 15)
     - ``signoff run signoff/kerf_epc.toml --only lock,design,bench,gatesim``
   * - the whole sign-off and the own checks on the final layout
     - SIGNOFF PASS, 28 checks, and every own check passes (run 15)
     - ``make signoff``
   * - the whole sign-off of B0 round 1 at 889 ps and its own checks, with the change count
     - SIGNOFF PASS, 29 checks, and every own check passes (run 16)
     - ``make b0-signoff ROUND=1``
   * - B1 testbench, mutants and coverage on the patched tree
     - 15 of 15 items, 30 of 30 and 19 of 20 mutants, 100% of lines and branches (run 19)
     - ``make function-ci-b1``
   * - B1 mutants, second draw
     - 28 of 30 and 20 of 20 caught, one of them in the clear logic (run 19)
     - ``signoff run signoff/kerf_epc_b1.toml --only lock,design,bench,mutants --seed 2``
   * - the patched testbench on the B0 RTL
     - fails in ``test=counters``, as it must (run 19)
     - a scratch configuration, not kept
   * - B1 testbench, mutants and coverage with the CR-6, CR-7 and CR-10 checks
     - 15 of 15 items, 30 of 30 and 19 of 20 mutants, 100% of lines and branches, and a fail on the B0 RTL at the CR-10 read (run 22)
     - ``signoff run signoff/kerf_epc_b1.toml --only lock,design,bench,mutants,coverage``
   * - the whole sign-off of B1 at 889 ps and its own checks, with the change count
     - SIGNOFF PASS, 29 checks, and every own check passes (run 19)
     - ``make b1-signoff``
   * - C0 round 1: equivalence to the B1 RTL, and timing in every mode at SS and FF at 833 ps
     - equiv PASS, slack PASS with setup +5.0 ps and hold +5.8 ps (run 26)
     - ``make c0-round-check C0_ROUND=1``
   * - the whole sign-off of C0 at 833 ps and its own checks, with the change count
     - SIGNOFF PASS, 29 checks, and every own check passes (run 26)
     - ``make c0-signoff``
   * - floorplan check on the compact floorplan and its global placement, and on a compact bad input with five planted faults
     - passes on the compact databases, and fails each of the five faults by its own verdict (CI from a fresh clone of ``cbc9269``)
     - ``make ci-compact-place``, ``make check-floorplan-compact-bad``
   * - ``signoff run --early`` of B1 and C0 on B1's netlist, and of the compact derivative on its global placement
     - SIGNOFF PARTIAL with nothing failing, for each (the same CI run)
     - ``make early-b1``, ``make early-c0``, ``make early-compact``
   * - the whole sign-off of the compact derivative at 889 ps and its own checks
     - not passing: see Known limits and run 32
     - ``make compact-signoff``
   * - Murphi models
     - both pass, and each of 19 seeded faults is caught
     - ``make model``
   * - formal proof of the tag allocator
     - split into one task for each of 92 checks: all proved at ``TAGS`` = 768 and 88 at 1,024, where the four bank counts are undecided after 1,800 s each; both covers reached and ``lookup_fault`` caught at the lookup-bank assertion (run 24)
     - ``make formal``

B1 bench
--------

B1's testbench is the same one with eco/b1/bench.patch applied, which make applies to a copy of the tree (``make b1-tree``) together with the RTL patch.
It was written from Interface, Counter clear (B1), apart from the RTL patch.
The model keeps each counted event with its earliest and latest counting edge, and each clear, so that a read is judged against a range where the Interface leaves the order free.
The run list stays at 12, because ``signoff`` allows at most 12 runs, and ``test=counters`` runs the clear checks after its own.

.. list-table::
   :header-rows: 1

   * - Part of ``test=counters`` in B1
     - What it drives and checks
   * - clears inside a core reset
     - clears of ``CNT_DISCARD`` at edge R+2 and of ``CNT_LOOKUP_ERROR`` at edge E, after which the events just after the reset are all counted (CR-10, CR-12)
   * - events around the clear
     - one event counted at each edge from W-1 to W+3 for ``CNT_DISCARD`` and ``CNT_LOOKUP_ERROR``, so at both phases of ``clk_half_en``, of which those from W+1 on are kept, and half flits taken at each edge from W-1 to W+2 for the unpacker's three counters, whose events are all kept (CR-2, CR-3)
   * - seven events a cycle
     - one flit of 7 and 7 orphan data slots or reserved kinds, its halves taken at W-1 and W
   * - each counter alone
     - a clear of each counter with strobes on and with ``axi_wstrb`` at 0, every register read after each, and writes inside a counter's word off its address (CR-9)
   * - reads around the clear
     - reads accepted at W-2, W and W+2 (CR-1, CR-8)
   * - a saturated counter
     - ``CNT_FORMAT_ERROR`` driven to 65,535, cleared while half flits arrive, read at exactly 71, and counting up again
   * - a write at edge R of an AXI reset
     - the write is accepted at R, clears its counter, and no response follows (CR-5)
   * - clears up to edge R of a core reset
     - ``CNT_LOOKUP_ERROR`` cleared at edge R and ``CNT_DISCARD`` at R-2, with one event at each edge from W to R, then a read at R+1 that must return exactly the events from the clearing edge to R, and 0 later in the reset (CR-10)
   * - address and data apart
     - ``CNT_LOOKUP_ERROR`` and ``CNT_DISCARD`` cleared by writes whose address comes 4 ``clk_axi`` cycles before the data, and the other way round, with the readies high only at the accepting edge one cycle after both valids, and events and reads around W (CR-6)
   * - a second write behind a held response
     - a ``CNT_LOOKUP_ERROR`` clear whose response waits 4 ``clk_axi`` cycles on ``axi_bready``, and a ``CNT_DISCARD`` clear offered meanwhile, which must be accepted two ``clk_axi`` edges after the response is taken and clear nothing before (CR-7)

Surviving mutants
-----------------

Each mutant that survives was read against the RTL, and none of them can change an output.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``unpacker``, the reset term of a line-register clock-gate enable
     - The line registers have no reset. After a reset every slot of a line is written before the line is complete, so data from before the reset never reaches the data buffer.
   * - ``kerf_epc_pkg``, the REQ and BISNP size match in the unpacker's unit count (second draw)
     - That copy of the match only sets the next unit after a message start, and the start already requires a known type whose size the other terms give.
   * - data buffer, write enable of the bank 1 high macro stuck on (second draw)
     - The extra write lands on the entry that the packer has just read for the last time, and the macro returns the old word on that read.

The mutants that survived earlier draws were answered with the checks named in the runs table: the hold limit and the flit start in ``pool_limit`` and ``counters``, the type walk and counter saturation in ``errors``, and the tag sweeps in ``config`` and ``pool_limit``.

Known limits
------------

The tag sweeps reach a fault that shows on a lookup of a free tag or on the first lookup of a busy one.
A fault that needs a second answer due on one particular tag is reached only at random.
The formal proof covers the allocator for every tag at ``TAGS`` = 768, the size that is built, and at 1,024 it lacks the four bank-count checks, so ``make formal`` fails.
An earlier harness left the allocator's ``lookup_bank_next`` input unconnected, so earlier attempts proved nothing about the lookup's bank.
The harness now registers the lookup request as the lookup port does, and checks grants only out of reset, because a grant in a reset cycle changes no state.

In B1, the unpacker's three counters have no fixed counting edge in the Interface, so a clear one cycle early is caught only on ``CNT_DISCARD`` and ``CNT_LOOKUP_ERROR``.
A test that first learns their counting edge by reads would check the RTL against itself, not against the Interface, and the bench has none.
The model gives those three counters a latest counting edge of 12 cycles after the half flit, which is the transit bound of an idle block, so a read in the middle of back-pressured traffic could be misjudged, and no test makes such a read.
The order of a clear against half flits taken at W-2 to W-12 is not tested, because the Interface leaves it free.
The bench stops after 10 failures, so clear logic that is broken from the start shows only in the first clear checks of ``test=counters``.
