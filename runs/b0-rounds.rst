B0 ECO rounds
=============

Each round runs on the final database of the round before, the first on the signed-off A0 database of run 14.
Timing is sign-off's, at 889 ps with the AXI clock at 1,778 ps, and hold is the worst of every mode at SS, TT and FF.
A round may change 2,431 standard cells, 3% of A0's 81,064, and the counts below are the round's own, from ``eco/count_changes.tcl``.
The SLVT share is that of ``make b0-own-checks``.

.. list-table::
   :header-rows: 1

   * - Round
     - Record
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - SLVT
     - Added
     - Moved
     - Resized
     - Swapped
     - Verdict
   * - start
     - A0 database at 889 ps
     - -32.4
     - -1.87
     - +5.8
     - 1.17%
     - 
     - 
     - 
     - 
     - 
   * - 1
     - :doc:`16-b0-round1`
     - +6.4
     - 0
     - +5.8
     - 2.42%
     - 0
     - 0
     - 0
     - 1,017
     - SIGNOFF PASS (29 checks), every own check passes
