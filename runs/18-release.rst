Release runs of A0 and B0
=========================

``signoff run --release`` ran once on each configuration whose whole sign-off had passed, on the databases of this checkout.
A release run makes every check of a whole run and adds the release bars, under which nothing may be open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Database
     - Command
     - Verdict
   * - ``signoff/kerf_epc.toml`` (A0, 926 ps)
     - final layout of :doc:`14-third-pass`, the same as :doc:`17-clean-signoff`
     - ``signoff run signoff/kerf_epc.toml --release -j 6``
     - SIGNOFF PASS, 29 checks, in 41 minutes
   * - ``signoff/kerf_epc_b0.toml`` (B0, 889 ps)
     - round 1 of :doc:`16-b0-round1`
     - ``signoff run signoff/kerf_epc_b0.toml -D round=1 --release -j 6``
     - SIGNOFF PASS, 30 checks, in 37 minutes

From the two logs::

   PASS  record       19 of 19 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kerf_epc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 336 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kerf_epc_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run also passed ``record``, which holds its main figures within 2% of runs/signoff.csv, so both runs repeat the figures of runs 15 and 16.
B0 passes one check more than A0 because its configuration freezes the A0 logic, ports, pins, pin order and outline.

The project's own row ``formal`` in signoff/pending is not a key of the command, so the release bars do not read it.
The tag allocator proof stays undecided, as the Verification document says, and the release is made with that row open.
