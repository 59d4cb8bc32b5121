Release runs of A0, B0 and B1
=============================

``signoff run --release`` ran once on each of the three configurations, side by side, on the databases and configurations of commit ``7035de9``.
A0 and B0 use the same databases as release 1.0 (runs 14 and 16), and B1 the ECO of run 19.
A release run makes every check of a whole run and adds the release bars, under which nothing may be open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Command
     - Verdict
   * - ``signoff/kerf_epc.toml`` (A0, 926 ps)
     - ``signoff run signoff/kerf_epc.toml --release -j 2``
     - SIGNOFF PASS, 29 checks, in 62 minutes
   * - ``signoff/kerf_epc_b0.toml`` (B0, 889 ps)
     - ``signoff run signoff/kerf_epc_b0.toml -D round=1 --release -j 2``
     - SIGNOFF PASS, 30 checks, in 62 minutes
   * - ``signoff/kerf_epc_b1.toml`` (B1, 889 ps)
     - ``signoff run signoff/kerf_epc_b1.toml -D b0_round=1 --release -j 3``
     - SIGNOFF PASS, 30 checks, in 71 minutes

The three ran side by side, and for their first 37 minutes beside the clean-checkout ``make signoff`` of :doc:`21-clean-signoff-killed`, whose router the machine then stopped for want of memory, so they took longer than the 37 to 41 minutes of run 18.
From the three logs::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 274 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 211 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerf_epc_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check holds the run's main figures within 2% of runs/signoff.csv, so A0 and B0 repeat the figures of release 1.0 and B1 those of run 19.
B1's frozen check has seven items against B0's five, because it also holds placement and the clock tree to the B0 database.

``make handoff`` at commit ``742e302`` wrote the views of the three revisions to build/handoff/a0, b0 and b1.
Its A0 database and timing models were taken as built (``make -o``), because this checkout's files are newer than the build folder, and git shows no change to flow/, constraints/, rtl/, macros/ or design.json since commit ``73a2dbb``. The models in the build folder were written while that commit was prepared, and they were not rebuilt here. The clean-checkout run rebuilds every view.

The project's own row ``formal`` in signoff/pending is not a key of the command, so the release bars do not read it, and release 1.1 is made with that row open, as 1.0 was.
