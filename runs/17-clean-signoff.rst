A0 sign-off from a clean checkout
=================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone of commit ``c975191`` with an empty build folder.
It rebuilt every stage from synthesis to GDS and the timing models, ran the whole ``signoff`` run on the result, and then the own checks.
The run started at 20:47 and ended at 23:59, 3 hours and 12 minutes in all.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 3.5
   * - placement, scan and global route
     - 17
   * - clock tree
     - 10.5
   * - routing
     - 64.5
   * - repair in two ECO rounds
     - 45.5
   * - threshold swaps, final views and timing models
     - 14.5
   * - ``signoff run``
     - 25
   * - own checks and their bad-input runs
     - 11

From the command's log::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  slack        54 of 54 items passed, 491 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  routing      6 of 6 items passed, 1195 s
   PASS  clocks       18 of 18 items passed, 1510 s
   SIGNOFF PASS kerf_epc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: own checks exit status 0
   signoff: PASS, with every own check

The rebuild repeated :doc:`14-third-pass` exactly at the pinned thread count.
The repair rounds changed the same 178 and 7 cells and ended at the same +4.6 ps, and the final layout picture is the same file, byte for byte, as the one of run 14.
Of the 105 figures in the command's report, only the RTL simulation time differs from :doc:`15-third-signoff` (0.454 s against 0.453 s), and the run wrote runs/signoff.csv unchanged.

A0 is therefore signed off at 926 ps from a clean checkout, and the figures of run 15 stand for it.

.. image:: pictures/final_layout.png
   :width: 300

``make signoff`` did not yet include the B0 rounds at ``c975191``.
The clone was then brought to commit ``090f0db`` and ``make b0 THREADS=6`` ran on the same clean build from 00:01 to 01:11.
The round swapped the same 1,017 cells as :doc:`16-b0-round1`, and its whole sign-off and own checks passed::

   SIGNOFF PASS kerf_epc_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   b0 round 1: own checks exit status 0
   b0 round 1: PASS, with every own check

Of its 110 figures only the RTL simulation time differs from run 16.
Both steps together are what ``make signoff`` now runs, but they ran as two commands, not as one.
