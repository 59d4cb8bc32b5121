Release runs of A0, B0, B1 and C0
=================================

``signoff run --release`` ran once on each of the four configurations, on the databases of runs 14 (A0), 16 (B0), 19 (B1) and 26 (C0) and the configurations of commit ``f37c95d``.
The commits made while they ran changed documents only, and none of the files that the command reads.
A release run makes every check of a whole run and adds the release bars, under which nothing may be open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Command
     - Verdict
   * - ``signoff/kerf_epc_c0.toml`` (C0, 833 ps)
     - ``signoff run signoff/kerf_epc_c0.toml -D round=1 --release -j 4``
     - SIGNOFF PASS, 30 checks, 19:40 to 20:40
   * - ``signoff/kerf_epc_b1.toml`` (B1, 889 ps)
     - ``signoff run signoff/kerf_epc_b1.toml -D b0_round=1 --release -j 4``
     - SIGNOFF PASS, 30 checks, 20:57 to 21:59
   * - ``signoff/kerf_epc_b0.toml`` (B0, 889 ps)
     - ``signoff run signoff/kerf_epc_b0.toml -D round=1 --release -j 4``
     - SIGNOFF PASS, 30 checks, third try, 22:26 to 22:59
   * - ``signoff/kerf_epc.toml`` (A0, 926 ps)
     - ``signoff run signoff/kerf_epc.toml --release -j 3``
     - SIGNOFF PASS, 29 checks, 21:52 to 22:41

From the logs::

   PASS  frozen       7 of 7 items passed, 196 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 204 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 259 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check holds the run's main figures within 2% of runs/signoff.csv, so C0 repeats the figures of run 26, and A0, B0 and B1 those of release 1.1.

The runs shared the machine with the clean-checkout ``make signoff`` of :doc:`27-clean-signoff-four-revisions`.
Run 21 had shown that release runs beside that run's router can take the machine's memory, so a watchdog stopped the newest release run whenever less than 3.5 GB stayed available.
It stopped the first tries of C0 and A0 at 19:31 during A0's repair routing, and the first tries of B1, B0 and A0 between 20:49 and 20:55, during the B1 ECO's routing.
The B0 run was stopped again at 22:06 and 22:21, beside the C0 sign-off of the clean run, and its third try ran to the end.
A stopped run gives no verdict, and each verdict above is that of a run that ended by itself.

``make handoff`` at commit ``f37c95d`` wrote the views of the four revisions to build/handoff/a0, b0, b1 and c0.
Its A0 database and timing models were taken as built (``make -o``), because this checkout's files are newer than the build folder, and the clean run of :doc:`27-clean-signoff-four-revisions` rebuilt the same files byte for byte.

The project's own row ``formal`` in signoff/pending is not a key of the command, so the release bars do not read it, and release 1.2 is made with that row open, as 1.0 and 1.1 were.
