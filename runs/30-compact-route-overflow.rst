Compact derivative: first route stopped on overflow
===================================================

The route stage of the compact derivative started from the clock-tree database of :doc:`29-compact-placement-read` (commit ``aa54512``, eight threads).
Its first global route did not converge and was stopped after 55 minutes.

What the router did
-------------------

The initial global route ran 30 extra iterations without removing the overflow, then took the trunk rule off one clock net at a time and started over::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_0_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

A0's route stage had cleared its overflow within the first 30 iterations, in 7.5 minutes (run 14).
The compact run was stopped rather than left to try each of the 44 trunk nets in turn.

Diagnosis
---------

A global route of the same database with five congestion iterations and overflow allowed gave the map below and this table::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              522049        251632           48.20%             7 /  0 / 2304
   M3              729581        511719           70.14%             2 /  4 / 873
   M4              560738        279232           49.80%             7 /  0 / 2125
   M5              611589        346322           56.63%             1 /  4 / 627
   M6              505368        130329           25.79%            12 /  1 / 1813
   M7              482021        127245           26.40%             1 /  7 / 1021
   Total          3411346       1646479           48.26%            30 / 16 / 8763

.. figure:: pictures/compact_cts_congestion.png

   Global-route congestion of the compact clock-tree database, five iterations.

The overflow is not in the crossbar middle.
Summed over 12 um bins from the router's congestion report, 8,200 of the 9,167 overflowing tracks lie in the column within 24 um of the west edge, from the south edge up to 130 um, with the worst bins in the south-west corner.
That column holds the fabric ingress, whose 1,027 pins stand 0.115 um apart against 0.132 um in A0, the port buffers of those pins, and the control registers beside the AXI pins in the corner.
Of the nets named in the report, 35,000 mentions are top-level port nets, 27,400 are in the fabric ingress, 11,500 in the unpacker and 3,500 in the control registers.

The clock tree and its hold repair added a tenth to the cell area (9,984 to 11,035 um2, 66.0% to 69.8% of the core), and 975 of the 5,813 hold buffers went into the fabric ingress and 1,815 into the unpacker beside it.
The placement had left no room there for them, because the placer had packed that column to its target density.
The gated branches of the tree were not the cause: the mean arrival behind every clock gate lies within 15 ps of the mean over all registers.

Fix
---

The compact settings pad each cell of the fabric ingress and of the control registers by two sites on each side when the placement is legalized, so that the column keeps room for the tree and the hold cells, which are placed in a later session without padding.
The outline, the pins and the grid stay as they were.
