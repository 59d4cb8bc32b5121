Compact derivative: floorplan, placement read and grid estimate
===============================================================

The compact derivative implements the B1 function again in a die of at most 29,296 um2 at 889 ps.
This run built its floorplan and placement from B1's synthesized netlist with the scripts of commits ``dc68a98`` and ``f59af47``, read the placed design at global route before the clock tree, estimated the static drop of its grid, and read the clock tree once it was built.
Each stage ran with eight threads, the reads with four.

Outline
-------

The floorplan script takes the largest die within the limit at 1.6:1, on A0's grids of 0.432 um by 2.16 um.
From ``build/compact/floorplan/floorplan.log``::

   floorplan: die limit 29296 um2 at 1.6:1
   floorplan: die 135.216 x 216.000 um (29206.7 um2, 99.7% of the limit, aspect 1.597)
   floorplan: core 130.896 x 211.680 um (27708.1 um2), 19517.4 um2 outside the macros
   floorplan: cells 8951.6 um2 + macros 8190.7 um2, utilization 61.9%, cells on 45.9% of the area outside the macros
   floorplan: host pins over 110.08 um of the east edge
   floorplan: 4 extra M5 straps in the west band and 4 in the east band

The same commit's A0 floorplan stage, run into a scratch folder, wrote a database byte-identical to A0's built one, so moving the shared layout steps into ``flow/lib/block_layout.tcl`` changed nothing for A0.

Placement read at global route
------------------------------

The placer reported 66.7% utilization of its area (GPL-0019) against 50.8% in A0, and ran at a target density of 0.73 against A0's 0.60.
Global routing ended with no overflow.
From ``build/compact/read/reports/summary.txt`` (``make compact-read``)::

   layer    resource     demand    usage overflow
   M2         522535     222268   42.54%        0
   M3         729581     437640   59.99%        0
   M4         560738     204431   36.46%        0
   M5         611589     279833   45.76%        0
   M6         505368      77575   15.35%        0
   M7         482021      99335   20.61%        0
   Total     3411832    1321082   38.72%        0

   cells 72426 area_um2 9984.4 taps 3585 utilization_pct 66.0 slvt_pct 0.0

   group                    worst_ps     tns_ps  failing   <100ps
   input to register            -0.3       -0.3        1       49
   register to output           36.2        0.0        0     1044
   register to register         -0.3       -0.3        1      909
   into macros                  85.5        0.0        0       25

   fabric inputs: worst slack -0.3 ps, fab_rx_first -> u_fabric_ingress/ingress_has_header$_DFF_P_/D

M3 came out at 60%, not the 72% that scaling A0's usage by area suggested, because the placer drew the unpack crossbar's wires shorter in the smaller core and part of the load moved to M6 and M7 (15% and 21%, against 8% and 10% in A0).
The congestion map shows the hottest region in the column between the tag group and the north-east data-buffer pair, where the allocator and the lookup pipeline sit under 27.7 um of north edge, and a second one along the unpacker in the west half.
Neither overflows, so the channels and the register files stayed where they are.

.. figure:: pictures/compact_placement_congestion.png

   Global-route congestion of the compact placement.

The only failing paths at ideal clocks are the fabric input ``fab_rx_first`` into ``ingress_has_header`` and one tag-loop path, both at -0.3 ps.
The fabric inputs keep half the period, 444.5 ps, and their worst path takes it all, so the 435 ps quoted for the slot decode is the register's share after its setup time, as the review of the compact derivative found.

Grid estimate
-------------

``flow/stages/grid_estimate.tcl`` solves each rail from the block's M9 pins, with cell power from the timer at one toggle in ten cycles and the specification's macro power.
Its figures are far above sign-off's, so they are used only as a ratio against B1, whose sign-off read 1.94% on VDD and 2.35% on VSS (:doc:`19-b1-eco`).
On the placement, before the clock tree, each clock gate carried the power of its whole ideal clock net and the estimate read 18.9% and 18.0%, which says nothing about the grid.
It was therefore read on the clock-tree database, still before the first route.

.. list-table:: Static drop estimate, worst cell
   :header-rows: 1

   * - Layout
     - VDD estimate
     - VSS estimate
     - Sign-off
     - Scaled to sign-off
   * - B1, final
     - 3.16%
     - 2.91%
     - 1.94% and 2.35%
     - same
   * - compact, clock tree
     - 3.13%
     - 2.70%
     - not yet run
     - 1.92% and 2.18%

The compact grid reads about as well as B1's, because the band straps cover the cells beside the tag group and the data buffer, where B1's worst cells lay.
Its worst cells are now in the middle third beside the inner data-buffer macros (x = 54 um), where the grid keeps A0's pitch.
The scaled figures stay below the 2.6% that the grid was sized for, so the first route went ahead on this grid.

Clock tree read
---------------

``scripts/clock_report.tcl`` on the clock-tree database, with placement parasitics at SS, against A0's clock-tree database read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - Compact
   * - insertion
     - 415.0 ps
     - 384.8 ps
   * - skew
     - 94.8 ps
     - 73.8 ps
   * - largest port-register offset
     - -34.5 ps
     - -27.8 ps
   * - worst clock-tree pin slew
     - 145.2 ps
     - 116.7 ps

Both worst slews are at the input of the clock buffer of the outer north-east data-buffer macro, which hangs 48 um from its branch.
Placement parasitics overstate the tree, and A0 met every target once routed and extracted, so the compact tree went on to routing.

The stage's hold repair inserted 5,734 buffers at 6,991 endpoints (A0: 6,226 at 7,300) and took setup from +0.5 ps to -117.3 ps at 889 ps.
The worst path is again ``fab_rx_first`` into ``ingress_has_header``, whose capture register sits behind the ingress clock gate 41 ps ahead of the mean arrival.
The route stage repairs setup again on global-route parasitics with SLVT allowed, and stops before detailed routing if setup still misses by more than 5% of the period.
