Tag allocator proof split by check
==================================

The proof of ``make formal`` ties the allocator's state to a reference by 92 checks, which the earlier attempts gave to one solver query at once.
That query stayed undecided on every engine tried at ``TAGS`` = 768: abc pdr after 3,000 s, smtbmc induction on Z3 after 1,800 s and on Yices after 24 minutes, ABC's ``ind -F 3`` after 900 s.
The base case passed.
A bit-level diagnosis outside the project then checked the step one check at a time, with every check assumed one cycle earlier.
Each of the 37 checks that it ran was unsatisfiable within 5 minutes, so the step was too large for one query rather than short of an invariant.

The properties now keep every check as a named signal and a register, ``history_ok``, that is 1 while every check has held in every earlier cycle.
Each proof task asserts one check and assumes ``history_ok``.
That assumption refers only to earlier cycles, so when every task is proved from reset no check can be the first to fail, and all of them hold.
tests/formal/tag_allocator.sby generates one task for each check at each tag count, 184 in all, with two cover tasks and the seeded ``lookup_fault`` run.
The proof tasks run induction at depth 1 on Yices, which proved the slowest check (``tag_free``) in 55 s while abc pdr and Z3 were still running after 4 minutes.
The properties hold no 64-bit sum, so Yices may be used.

Two faults of the harness came to light.
The seeded ``lookup_fault`` run failed first at the ``bank_eligible`` invariant, so ``make formal`` did not find it at the lookup-bank assertion, as the documents had said; it now runs with the invariants off (commit ``e9930a7``).
The range checks of a granted tag and a looked-up tag compared against ``TAGS`` in 10 bits, which is 0 at ``TAGS`` = 1,024, so both were false for every grant there; they now compare 11 bits.
Before the fix, the split flow failed exactly those checks' tasks at 1,024, and the cover of a grant on both lanes with ``history_ok`` high was unreachable.

.. list-table:: Task results before the last full run
   :header-rows: 1

   * - Tasks
     - ``TAGS`` = 768
     - ``TAGS`` = 1,024
   * - 92 proof tasks
     - 92 proved over two runs, 84 of them in under 10 s of induction, ``tag_free`` in 58 s, ``answer_due`` in 81 s, the four bank counts in 46 to 106 s
     - 82 proved, ``tag_free`` in 109 s and ``answer_due`` in 193 s; the four bank counts undecided after about 28 minutes each, and six tasks queued behind them timed out before they ran
   * - cover of a grant on both lanes after earlier grants
     - reached at step 2
     - reached at step 2
   * - ``lookup_fault``
     - caught at the lookup-bank assertion at step 2, in 220 s
     -

A scratch copy of the allocator with a one-line fault in the free search (``lowest_of_four[1]`` without ``& ~bits[0]``) failed 54 of the 92 proof tasks at 768, and a BMC from reset failed at step 2.
The copy was not kept.

A full ``make formal FORMAL_JOBS=8`` then ran every task in one command, starting at 16:09::

   SBY 16:15:43 [build/formal/tag_allocator_tags768_check84] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:53 (113)
   SBY 16:20:46 [build/formal/tag_allocator_cover768] DONE (PASS, rc=0)
   SBY 16:21:01 [build/formal/tag_allocator_cover1024] DONE (PASS, rc=0)
   SBY 16:22:50 [build/formal/tag_allocator_lookup_fault] summary:   failed assertion ... at tag_allocator_props.sv:373.19-373.54 step 2

All 92 proof tasks and the cover at 768 passed within 13 minutes, the slowest in 113 s, and at 1,024 the cover and 88 proof tasks passed, ``answer_due`` the slowest in 227 s.
The four bank-count checks at 1,024 ran on to the task time-out of 1,800 s, so ``make formal`` still fails::

   formal TAGS=768: 93 of 93 proof and cover tasks pass
   formal tags1024_check81: FAIL, status TIMEOUT
   formal tags1024_check82: FAIL, status TIMEOUT
   formal tags1024_check83: FAIL, status TIMEOUT
   formal tags1024_check84: FAIL, status TIMEOUT
   formal TAGS=1024: 89 of 93 proof and cover tasks pass
   formal lookup_fault: caught by the lookup-bank assertion at line 373
   formal: FAIL after 2405 s, see build/formal/tag_allocator.log

The allocator is therefore proved at ``TAGS`` = 768, the size that is built, and the bank counts at 1,024 stay open in signoff/pending.
A possible next step, not tried, is to give each bank count partial sums of four groups, so that each check adds four terms instead of sixteen.
