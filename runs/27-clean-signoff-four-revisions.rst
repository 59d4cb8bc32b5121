Clean checkout: make signoff for A0, B0, B1 and C0
==================================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone of commit ``e4e3720`` with an empty build folder.
It built A0 from synthesis to GDS and then ran each revision's whole sign-off beside the next revision's ECO, as ``scripts/signoff_revisions.sh`` orders them.
It started at 18:08:52 and ended at 22:28:14, 4 hours 19 minutes in all, and its last lines are::

   signoff: 22:28:14 a0: SIGNOFF PASS kerf_epc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 22:28:14 b0: SIGNOFF PASS kerf_epc_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 22:28:14 b1: SIGNOFF PASS kerf_epc_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 22:28:14 c0: SIGNOFF PASS kerf_epc_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, exit status 0
   signoff: 22:28:14 PASS, A0, B0, B1 and C0 with every own check

At 18:50, while A0 was being routed, the clone was advanced to commit ``4d996f1``, whose only change from ``e4e3720`` is the ``env`` in front of the C0 change count in mk/c0.mk (see :doc:`26-c0-round1`).
Without it the C0 own checks would have stopped as they did in run 26.
``lock`` is not applicable because the clone has no lock folder beside it, and ``record`` because ``RECORD=1`` writes the figures rather than comparing them.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - From
     - To
     - Minutes
   * - A0 synthesis and floorplan
     - 18:08:52
     - 18:11:18
     - 2
   * - A0 placement, scan and global route
     - 18:11:18
     - 18:25:04
     - 14
   * - A0 clock tree
     - 18:25:04
     - 18:33:35
     - 9
   * - A0 routing
     - 18:33:35
     - 19:20:24
     - 47
   * - A0 repair in two ECO rounds
     - 19:20:24
     - 19:53:53
     - 34
   * - A0 threshold swaps, final views and timing models
     - 19:53:53
     - 20:05:05
     - 11
   * - A0 parasitics for the B0 round (``signoff run --only parasitics``)
     - 20:05:05
     - 20:09:59
     - 5
   * - A0 ``signoff run`` and own checks, beside the B0 round (11 minutes)
     - 20:09:59
     - 20:38:22
     - 28
   * - B0 ``signoff run`` and own checks, beside the B1 synthesis, ECO and views (26 minutes) and the B1 parasitics (5)
     - 20:38:22
     - 21:09:31
     - 31
   * - B1 ``signoff run`` and own checks, beside the C0 round (23 minutes)
     - 21:09:31
     - 21:47:58
     - 38
   * - C0 ``signoff run`` and own checks
     - 21:47:58
     - 22:28:14
     - 40

Run 23 took 4 hours 40 minutes for three revisions, one after another.
This run added C0 and took 21 minutes less, because every ECO ran beside a sign-off.
A0's flow took 116 minutes against 146 in run 23.
Neither run had the machine to itself, and this one shared it with the C0 sign-off of run 26, a CI run and the release runs of :doc:`28-release-1.2`.

Each ECO read its start parasitics from a ``signoff run --only parasitics`` of the layout before it, because a whole sign-off empties its folder when it starts.
That run's SPEF equals the one that the whole sign-off of run 19 extracted, apart from its date line, and the B0, B1 and C0 results below show that the ECOs were not changed by it.

Exact repeat
------------

The final netlists and DEF files of A0, B0 round 1, B1 and C0 round 1, the timing models of A0, B1 and C0, B1's change list and scan stitching record, C0's swap list and the C0 swap picture are the same files, byte for byte, as those in the build folder of runs 14, 16, 19 and 26.
The A0 and C0 SPEF files differ only in their date lines.
Of the figures in the command's reports (105 for A0 and 110 for each other revision), only the RTL simulation time differs from runs 15, 16, 19 and 26, and the 17 C0 rows that this run wrote to its runs/signoff.csv equal those committed from run 26.

Memory
------

The machine's memory in use, read once a minute, peaked at 44.7 GB at 20:55, when release runs shared the machine with the B0 sign-off and the B1 ECO.
A watchdog stopped a release run whenever less than 3.5 GB stayed available, which it did six times, so the clean run was never short of memory.
This run's own peak was therefore not read apart from the release runs.
