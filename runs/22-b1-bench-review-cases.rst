B1 testbench: the review cases that were stated but not tested
==============================================================

Run 19 left three cases of the Interface review untested: a write whose address and data arrive apart (CR-6), a second write offered while a response waits on ``axi_bready`` (CR-7), and a clear at or before edge R of a core reset followed by a read at R+1 (CR-10).
eco/b1/bench.patch now drives all three inside ``test=counters``, so the run list stays at 12.
The bench master can hold the address or the data back for some ``clk_axi`` cycles, queue a second write behind the first, and hold ``axi_bready`` low until a given edge.
The new checks were written from the Interface alone, apart from the RTL patch.

Writing them showed that Registers could be read two ways for CR-7, since "with no write response waiting" did not say whether a response taken at an edge still counts at that edge.
Interface, Registers now gives the rule by signal: the readies rise in the cycle after an edge at which both valids were high while ``axi_awready`` and ``axi_bvalid`` were low.
The check expects the second write to be accepted two ``clk_axi`` edges after the response is taken, and the RTL does that.

The tests run on the patched tree at 4 threads::

   signoff run signoff/kerf_epc_b1.toml --only lock,design,bench,mutants,coverage -j 4
   bench pass, 760 s: 15 of 15 items, test=counters ends in BENCH PASS
   coverage pass: 100 % (at least 90), 893 of 893 covered
   mutants pass: 100 % (at least 85), 30 of 30 caught
                 95 % (at least 70), 19 of 20 caught

The progress lines of the new checks in ``test=counters``::

   [13970] counters: CNT_LOOKUP_ERROR cleared with axi_awvalid offered 4 clk_axi cycles before axi_wvalid
   [14150] counters: CNT_LOOKUP_ERROR cleared with axi_wvalid offered 4 clk_axi cycles before axi_awvalid
   [14334] counters: CNT_DISCARD cleared by a write offered while a CNT_LOOKUP_ERROR clear waits on axi_bready

The surviving control mutant is the one of run 19, the reset term of a line-register clock-gate enable in the unpacker (Verification, Surviving mutants).

The patched bench fails on the B0 RTL, which ignores the write, at the first new check::

   BENCH FAIL: edge 762: CR-10: CNT_LOOKUP_ERROR read accepted at edge R+1 returned 7, expected 1 counted from the clearing edge to edge R
   BENCH FAIL: edge 846: CR-10: CNT_DISCARD read accepted at edge R+1 returned 8, expected 3 counted from the clearing edge to edge R

The bench stops after 10 failures, so that run does not reach CR-6 and CR-7.
Scratch copies with those checks moved to the front failed on the B0 RTL too (``CR-6: events counted at edges W-1 to W+2: CNT_LOOKUP_ERROR reads 25, expected 2`` and ``CR-7: cleared by the second write: CNT_DISCARD reads 8, expected 1``).
The accept-edge and readies checks can fail only on a slave that accepts early, which the B0 RTL does not, so they were seen to fail on scratch copies whose expected edge was moved one ``clk_axi`` cycle earlier (``CR-7: second write accepted at edge 14428, expected 14426``).
The scratch copies were not kept.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 19
     - This run
   * - review cases stated but not tested
     - CR-6, CR-7, and CR-10 with a read at R+1
     - none
   * - items, mutants, coverage
     - 15 of 15, 30 of 30 and 19 of 20, 100% and 100%
     - 15 of 15, 30 of 30 and 19 of 20, 100% and 100%

Not tested still: a clear one cycle early on the unpacker's three counters, whose counting edge the Interface leaves free (Verification, Known limits).
No layout was built or read for this run, and the B1 layout and its sign-off of run 19 do not depend on the bench.
