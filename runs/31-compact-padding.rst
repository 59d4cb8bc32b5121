Compact derivative: padding at legalization
===========================================

This run placed the compact derivative again with the settings of commit ``b9274d6``, which pad every cell of the fabric ingress and of the control registers by two sites on each side, to leave room in the west column for the cells that the clock tree and its hold repair add (:doc:`30-compact-route-overflow`).
It was stopped during the place stage's global route.

The padding is read by the legalizer, not by the global placer, so the global placement was the same as in run 29 and the legalizer alone had to make the room.
From ``build/compact/place/place.log``::

   average displacement        1.2 u
   max displacement           49.8 u
   original HPWL          627356.1 u
   legalized HPWL         731660.9 u

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29, no padding
     - This run
   * - average and largest legalization move
     - 0.5 um and 15.8 um
     - 1.2 um and 49.8 um
   * - wire length after legalization (HPWL)
     - 657,293 um
     - 731,661 um (+11.3%)
   * - setup at 889 ps, placement wires
     - -0.3 ps, 2 endpoints
     - -197.7 ps, 145 endpoints, TNS -10.0 ns

Moving the ingress cells apart after global placement pulled them away from the nets that the placer had made short, so the route stage would have started 200 ps short.
Its global route for the congestion map was still in extra iterations when it was stopped, so the run gives no congestion figure.
Padding is therefore off again.
Run 32 places without padding, moves the south pin row clear of the fabric ingress column, and lets the global router use 85% of each layer's tracks instead of 75%.
