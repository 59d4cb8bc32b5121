make signoff resumed in the checkout of run 33: B1 and C0 rebuilt
=================================================================

The clean ``make signoff`` of run 33 stopped before B1 and C0, so it had shown only that the repair stage of commit ``34a8f99`` leaves A0 and B0 as they were.
This run is ``make signoff RECORD=1 THREADS=8`` again in the same clone and build folder, advanced to commit ``0f69f1b``.
It rebuilt B1 and C0 from A0's database of run 33, and it is the first run of the two-slot script on the real flow.
It started at 18:02:10 and ended at 23:12:35, 5 hours 10 minutes in all.

What the resumed run rebuilt
----------------------------

The clone's advance changed the script, the documents, and the compact's ``final_from_stage`` (from ``route_eco`` back to ``vt_swap``) with a comment.
That setting is read only by the final stage, so the compact databases from floorplan to threshold swaps, whose inputs did not change in content, were touched in stage order to keep make from building them again, and make rebuilt the compact's final views and timing models from run 33's threshold swaps.
A0's stages were up to date and were not run.
Everything after them ran as the script orders it: A0's parasitics and whole sign-off, the B0 round (a phony target, so it runs in every ``make signoff``) and its sign-off, B1's ECO, parasitics and sign-off, the C0 round and its sign-off, and the compact sign-off.

The scratch run of :doc:`34-repair-without-round` held the script's second slot from 18:01 to 18:58, so until then every job of this run waited for the first.

.. list-table:: Stage times, from ``build/signoff/stages.txt``
   :header-rows: 1

   * - Stage
     - Slot
     - From
     - To
     - Minutes
   * - A0 parasitics for the B0 round
     - 1
     - 18:02:10
     - 18:13:04
     - 11
   * - B0 round, views and timing models
     - 1
     - 18:13:04
     - 18:33:15
     - 20
   * - compact final views and timing models
     - 1
     - 18:33:23
     - 18:44:46
     - 11
   * - compact ``signoff run`` and own checks
     - 1
     - 18:44:46
     - 19:57:16
     - 72
   * - A0 ``signoff run`` and own checks
     - 2
     - 18:58:37
     - 19:53:52
     - 55
   * - B1 ECO, views and timing models
     - 2
     - 19:53:52
     - 20:36:06
     - 42
   * - B0 ``signoff run`` and own checks
     - 1
     - 19:57:23
     - 20:49:39
     - 52
   * - B1 parasitics for the C0 round
     - 2
     - 20:36:06
     - 20:47:11
     - 11
   * - C0 round, views and timing models
     - 1
     - 20:49:39
     - 21:28:12
     - 39
   * - B1 ``signoff run`` and own checks
     - 2
     - 20:49:39
     - 21:59:34
     - 70
   * - C0 ``signoff run`` and own checks
     - 1
     - 21:59:34
     - 23:12:34
     - 73

Results
-------

The script's last lines::

   signoff: 23:12:35 a0: SIGNOFF PASS kerf_epc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 23:12:35 b0: SIGNOFF PASS kerf_epc_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 23:12:35 b1: SIGNOFF PASS kerf_epc_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 23:12:35 c0: SIGNOFF PASS kerf_epc_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 23:12:35 compact: SIGNOFF OPEN kerf_epc_compact (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record, exit status 2
   signoff: 23:12:35 FAIL

Every own check passed at every level, the compact's included.
The run's verdict is FAIL only because of the compact's two open checks, which stand in signoff/pending.
``RECORD=1`` rewrote all 85 rows of runs/signoff.csv, and the file equals the committed one byte for byte.

The ECOs took the steps of their first runs:

.. list-table::
   :header-rows: 1

   * - Revision
     - ECO lines in this run
     - Same as
   * - B0 round 1
     - 1017 cells swapped to SLVT, setup -32.4 ps before and +6.4 ps after; ``count_changes: PASS, the round changed 1017 cells, within its bound of 2431``
     - :doc:`16-b0-round1`
   * - B1
     - 114 cells added, the wires of 114 of its 228 changed nets routed again with 0 violations left; ``count_changes: PASS, the round changed 114 cells, within its bound of 810``
     - :doc:`19-b1-eco`
   * - C0 round 1
     - 1821 cells swapped to SLVT, setup -49.7 ps before and +5.0 ps after at the slow corner; ``count_changes: PASS, the round changed 1821 cells, within its bound of 2435``; ``slvt_share: SLVT 4.66%``
     - :doc:`26-c0-round1`

The change pictures that the three ECOs drew equal the committed ones byte for byte.

.. figure:: pictures/c0_round1_swaps.png

   C0 round 1's 1,821 swapped cells, drawn again by this run.

.. list-table:: Sign-off figures (the same as the committed rows)
   :header-rows: 1

   * - Level
     - Period (ps)
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Power (mW)
   * - A0
     - 926
     - +4.6
     - +5.8
     - 11,170
     - 100.95
   * - B0
     - 889
     - +6.4
     - +5.8
     - 11,170
     - 104.28
   * - B1
     - 889
     - +6.3
     - +5.8
     - 11,182
     - 104.29
   * - C0
     - 833
     - +5.0
     - +5.8
     - 11,182
     - 109.89
   * - compact
     - 889
     - -44.3
     - +6.2
     - 11,052
     - 104.93

With run 33, which built A0 and B0 from synthesis in the same checkout, this shows that the mended repair stage leaves every revision as it was: the round-0 miss of A0 starts the same two rounds, and B0, B1 and C0 come out of their ECOs unchanged.
The compact's final stage, again reading the threshold swaps, gave back the sign-off figures of run 32.

The repair stage, the threshold-swap stage, the round library, the final stage and the B0 and C0 round scripts were read for other steps that run only when a round does.
The AXI delay cells were the only such step: the rounds put the fillers back when a round changes nothing, the final stage connects every supply whatever ran before it, and the ECO scripts of the revisions only swap cells of a layout that already has its delay cells.

Memory
------

The script's own samples (the proportional set size of its processes, once a minute) peaked at 34.6 GB at 19:29:44, when the compact and A0 sign-offs ran side by side.
No more than two of its jobs ran at once, and none was killed.
The slots also left one job idle for long spells: the A0 sign-off waited from 18:13 to 18:58, while the scratch run held the second slot and the compact level took the first one job after another.

What did not run
----------------

- This was not a second clean run. A0 was built from synthesis in run 33 and only signed off again here, and the compact's stages up to its threshold swaps come from run 33 as well.
- The compact derivative's result is that of run 32, whose misses stand in signoff/pending.
