Clean-checkout sign-off of A0, B0 and B1 in one command
=======================================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone of commit ``9cb189e`` with an empty build folder, alone on the machine apart from short testbench and formal runs at up to four threads.
It started at 10:51 and ended at 15:31, 4 hours and 40 minutes in all, and its last lines are::

   signoff: A0 SIGNOFF PASS kerf_epc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: A0 own checks exit status 0
   signoff: B0 b0 round 1: SIGNOFF PASS kerf_epc_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: B0 rounds exit status 0
   signoff: B1 b1: SIGNOFF PASS kerf_epc_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: B1 exit status 0
   signoff: PASS, A0, B0 and B1 with every own check

The lock check was not applicable in the clone, because the command compares the limits with a lock folder beside the checkout and the clone had none there.
In the project's own checkout the limits file is the same, byte for byte, as the lock, and the release runs of :doc:`20-release-1.1` passed the lock check.
That is why A0 counts 27 passed checks here against 28 in :doc:`17-clean-signoff`, and B0 and B1 28 against 29 in runs 16 and 19.

.. list-table:: Stage times
   :header-rows: 1

   * - Revision
     - Stage
     - Minutes
   * - A0
     - synthesis and floorplan
     - 3
   * - A0
     - placement, scan and global route
     - 18
   * - A0
     - clock tree
     - 11
   * - A0
     - routing, of which 50 in detailed route
     - 64
   * - A0
     - repair in two ECO rounds
     - 39
   * - A0
     - threshold swaps, final views and timing models
     - 11
   * - A0
     - ``signoff run`` and own checks
     - 33
   * - B0
     - round 1: 1,017 threshold swaps, views, ``signoff run`` and own checks
     - 39
   * - B1
     - synthesis of the patched tree
     - 2
   * - B1
     - ECO of 114 cells with its detailed route of the changed nets
     - 14
   * - B1
     - final views, timing models and picture
     - 7
   * - B1
     - ``signoff run`` and own checks
     - 38

Every stage repeated the earlier runs exactly at the pinned thread count.
The A0 repair rounds changed the same 178 and 7 cells, B0 swapped the same 1,017 cells, and the B1 ECO changed the same 114 cells and 228 nets with chains of 708 and 703 flops.
The final netlists, DEF files and timing models of A0 and B1 are the same files, byte for byte, as those of runs 14 and 19, the B1 SPEF differs only in its date line, and the layout pictures of A0, the B0 swaps and the B1 changes are the same files as those in runs/pictures.
Of the figures in the command's reports (105 for A0, 110 for B0 and for B1), only the RTL simulation time differs from runs 15 (through run 20), 16 and 19, and the run left runs/signoff.csv unchanged.

The machine's memory in use peaked at 23.6 GB, during the A0 ``signoff run``, and the detailed router at 19.1 GB resident, well inside the 47 GB that run 21 had run out of beside three release runs.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 17 (A0 and B0) and run 19 (B1)
     - This run, one command
   * - A0 setup and hold at 926 ps
     - +4.6 ps, +5.8 ps
     - +4.6 ps, +5.8 ps
   * - B0 setup and hold at 889 ps
     - +6.4 ps, +5.8 ps
     - +6.4 ps, +5.8 ps
   * - B1 setup and hold at 889 ps
     - +6.3 ps, +5.8 ps
     - +6.3 ps, +5.8 ps
   * - power at TT, A0, B0, B1
     - 101, 104, 104 mW
     - 101, 104, 104 mW
   * - standard cells, A0 and B0, B1
     - 81,064, 81,178
     - 81,064, 81,178

A0, B0 and B1 are therefore built and signed off from a clean checkout by one command.
The testbench in this run is that of ``9cb189e``, before the review cases of :doc:`22-b1-bench-review-cases` were added, and the release runs were not repeated.
