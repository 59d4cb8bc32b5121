Clean checkout: make signoff for five levels, and the compact slew ECO
======================================================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone of commit ``34a8f99`` with an empty build folder and an empty home folder.
That commit adds two things to the flow: the routed repair stage runs a round whenever an AXI input port buffer is not yet a delay cell, and the compact flow ends with a routed ECO of one ``repair_design`` pass after its threshold swaps (``flow/stages/route_eco.tcl``).
The run started at 10:23:48.
It did not finish: the kernel killed the compact router for want of memory at 16:14, and the B1 ECO was then stopped by hand so that the compact flow could go on alone.

Stage times
-----------

.. list-table:: From ``build/signoff/stages.txt`` and the stage databases
   :header-rows: 1

   * - Stage
     - From
     - To
     - Minutes
   * - B1 synthesis
     - 10:23:48
     - 10:26:33
     - 3
   * - A0 synthesis to clock tree
     - 10:23:48
     - 11:07:31
     - 44
   * - A0 routing
     - 11:07:31
     - 13:04:01
     - 117
   * - A0 repair in two ECO rounds
     - 13:04:01
     - 14:19:01
     - 75
   * - A0 threshold swaps, final views and timing models
     - 14:19:01
     - 14:40:02
     - 21
   * - A0 parasitics for the B0 round
     - 14:40:02
     - 14:52:00
     - 12
   * - A0 ``signoff run`` and own checks, beside the B0 round (30 minutes)
     - 14:52:00
     - 15:53:56
     - 62
   * - B0 ``signoff run`` and own checks, beside the B1 ECO until 16:15
     - 15:53:56
     - 16:55:12
     - 61
   * - compact floorplan to clock tree
     - 10:26:33
     - 11:03:48
     - 37
   * - compact routing
     - 11:03:48
     - 13:15:51
     - 132
   * - compact repair in three ECO rounds
     - 13:15:51
     - 15:34:24
     - 139
   * - compact threshold swaps
     - 15:34:24
     - 15:42:11
     - 8
   * - compact routed ECO, killed at 16:14 in detailed routing
     - 15:42:11
     - 16:15:06
     - 33
   * - compact routed ECO again, by hand, to its extracted judgement
     - 16:15:40
     - 17:02
     - 46

Both flows ran side by side with eight threads each on the machine's 15 cores, so each stage took about twice as long as alone: A0's detailed routing took 117 minutes against 47 in run 27, and the compact's 107 minutes against 52 in run 32.
A CI run and the repair-stage trial under What did not run shared the machine for part of the time.

Layouts repeat
--------------

The A0 flow took the same steps as in runs 14 and 27.
From ``build/kerf_epc/repair/reports/rounds.txt``::

   round 1: 2144 s, 178 cells changed or added, 0 removed, 334 nets routed again, setup -2.9 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations
   round 2: 2224 s, 7 cells changed or added, 0 removed, 17 nets routed again, setup 4.6 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations

These are the lines of run 14 but for the seconds, down to the watched paths (-93.6 ps and -0.6 ps at most).
A0's whole sign-off gave::

   SIGNOFF PASS kerf_epc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the 17 A0 rows that ``RECORD=1`` wrote to runs/signoff.csv are the committed rows, byte for byte.
B0's round and its whole sign-off gave the same::

   b0 round 1: SIGNOFF PASS kerf_epc_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   b0 round 1: PASS, with every own check

and its 17 rows in runs/signoff.csv are also unchanged.
The mend of the repair stage therefore leaves A0 and B0 as they were built before it.
B1 and C0 are built from those databases by ECO scripts that the commit did not touch, but this run did not build them.

The compact flow repeated run 32 up to its threshold swaps: 5,934 hold buffers in the tree stage, 36.57% and then 36.83% of global-route usage, the same three repair rounds (235, 14 and 16 cells, setup -33.0, -68.1 and -114.5 ps) and the same 205 swaps, which left -43.9 ps and 12 pins over the slew limit.

Compact routed ECO
------------------

The new stage judged the swapped layout on its extracted wires and ran one round of ``repair_design -slew_margin 10``::

   flow:   284 s  round 1: setup -43.9 ps, hold 6.2 ps, 12 pins over the slew limit, 0 nets with violations
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   flow:   352 s  round 1 changed or added 1 cells, removed 0, destroyed the wires of 1 of 2 changed nets

The inserted buffer splits the 78-load reset net to the ``host_tx_data`` gating, as in the probe of run 32.
Its routing was under way when the compact router was killed (below).
In the resumed run, detailed routing of the two changed nets worked over the whole die, and its first two iterations took 8 to 9 minutes each, with 15 and then 8 violations left.

Memory
------

At 16:14:14, with the compact router at 17 GB, the B0 sign-off at 9 to 12 GB and the B1 ECO's router at 15 GB, the kernel killed the compact router::

   Out of memory: Killed process 31883 (openroad.bin) total-vm:17717760kB, anon-rss:16968096kB

The run's own memory samples peaked at 43.7 GB in that minute.
The script had let the compact flow run beside both jobs of a revision step, three heavy jobs at once, although its comments and mk/signoff.mk said two.
Commit ``4068b47`` holds every make target and parasitics run of ``make signoff`` to one of two slots, and waits while both are taken.
That was checked only with stand-ins for make and signoff, which ran every step in order with at most two at once; it has not run on the real flow.

To go on with the compact level, the B1 ECO was stopped by hand at 16:15:34, which ended the revision steps after B0, and ``make compact-build`` was started again in the same clone at 16:15:40.
Make resumed at the routed ECO stage, since every earlier stage's database was in place.
The routed ECO ended its detailed routing with no violation at 16:55, and its extracted wires read far worse than the estimate::

   flow:  2573 s  round 1: 2289 s, 1 cells changed or added, 0 removed, 2 nets routed again, setup -88.8 ps, hold 6.2 ps, 46 slew pins, 0 nets with violations
   flow:  2575 s  swapped 1 drivers of pins over the slew limit, 45 pins over now
   flow:  2578 s  after the ECO: setup -83.2 ps, hold 6.2 ps, 45 pins over the slew limit, 0 nets with violations

The worst path still runs from the core reset synchronizer through the 78-load BUFx24 net (``u_packer/wire18081``) to a NOR2x1 gate of ``host_tx_data[322]``, which now takes 158 ps with 116 ps of output slew.
Why one buffer made the extracted layout worse was not found.
The build was stopped there, at 17:02, and neither its views nor its sign-off were made.

This was the fourth attempt at the compact's timing, after the overflow of run 30, the padding of run 31 and the routed rounds of run 32, so the layout of run 32 stands as the best one.
The route_eco stage stays in the tree as ``make compact-route-eco``, outside ``make compact-build``, which again writes its views from the threshold swaps and so rebuilds the layout of run 32.

Repair stage on a layout that needs no round (partial)
-------------------------------------------------------

A copy of A0's repaired database from this run was given back the masters that the route stage had given its 35 AXI input port buffers (BUFx2 in place of the delay cells), in one routed round of the same library code, and saved as the route stage of a scratch folder.
That layout meets every bar of the repair stage once extracted::

   flow:  1556 s  prepared: setup 4.6 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations

Before commit ``34a8f99`` the repair stage would have run no round on it and kept the plain buffers.
The repair stage of that commit, run on it with 12 threads, started a round for the swap alone, with no repair command, since the log has no RSZ line::

   flow:   280 s  round 1: setup 4.6 ps, hold 5.8 ps, 0 pins over the slew limit, 0 nets with violations
   flow:   301 s  round 1 changed or added 35 cells, removed 0, destroyed the wires of 70 of 70 changed nets

The trial was still routing that round at 17:40, when this record was written, so its extracted judgement, its final views and the sign-off's hold in shift and capture at FF were not reached.
Two earlier tries, beside the clean run, were stopped by a memory guard at 15:16 and 16:05 before their first routing ended.
The repair stage was run again on the same copy, to its end and the sign-off's slack, in :doc:`34-repair-without-round`.

CI beside the run
-----------------

CI ran from a fresh clone of commit ``a21d8b6`` with an empty home folder from 10:55 to 11:18, while both flows were placing and building their trees, and passed all 14 steps in 1,356 s.

What did not run
----------------

- B1 and C0 were not built or signed off in this run, so the five-level ``make signoff`` from a clean checkout is still open, as are its stage times and memory peak with the two-slot script.
- The repair stage's new round for a layout that needs none was not exercised by the clean run, because every layout of it missed setup at round 0 and took the same rounds as before. The trial below reached only the routing of that round.
- Release 1.3 was not made.
