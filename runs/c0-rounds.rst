C0 ECO rounds
=============

Each round runs on the final database of the round before, the first on the signed-off B1 database of :doc:`23-clean-signoff-three-revisions`.
Timing is sign-off's, at 833 ps with the AXI clock at 1,666 ps: setup at SS, and hold at FF with one corner loaded, in every mode.
A round may change 2,435 standard cells, 3% of B1's 81,178, and the counts below are the round's own, from ``eco/count_changes.tcl``.
The SLVT share is that of ``scripts/slvt_share.tcl``.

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
     - B1 database at 833 ps, :doc:`25-c0-read`
     - -49.7
     - -4.34
     - +5.8
     - 2.42%
     - 
     - 
     - 
     - 
     - 
   * - 1
     - :doc:`26-c0-round1`
     - +5.0
     - 0
     - +5.8
     - 4.66%
     - 0
     - 0
     - 0
     - 1,821
     - equiv and slack PASS (``make c0-round-check``); whole sign-off in :doc:`26-c0-round1`
