Clean-checkout sign-off of three revisions, stopped by the machine
==================================================================

``make signoff THREADS=8`` was started at 07:44 in a fresh clone of commit ``7035de9`` with an empty build folder, to build and sign off A0, B0 and B1 as one command.
It synthesized, placed, built the clock tree and routed globally with no overflow, as in run 17, and then stopped in the first optimization iteration of the detailed route, 40 minutes in::

   flow:   608 s  saved build/kerf_epc/route_grt/kerf_epc.odb
   [INFO DRT-0195] Start 0th optimization iteration.
   /bin/bash: line 1: 10776 Killed   ... openroad -no_init -exit flow/stages/route.tcl
   make: *** [mk/route.mk:31: build/kerf_epc/route/kerf_epc.odb] Error 137

The kernel log shows the out-of-memory killer taking the router, at 11.3 GB resident::

   Out of memory: Killed process 10776 (openroad.bin) total-vm:12628496kB, anon-rss:11250940kB

The three release runs of run 20 had started beside it four minutes after it, and with their timing, power and gate-level simulation sessions the 47 GB of the machine ran out.
The design had no part in the stop.

A restart needs about 4.5 hours, and less than that was left, so the run was not repeated.
The one-command sign-off of all three revisions from a clean checkout therefore stays open.
A0 passed from a clean checkout and B0 on that clean build in run 17, and B1 passed its whole sign-off in run 19.
A later try must run alone, or with other sign-off runs only after its detailed route has ended.
