Runs
====

Each row is one run of the flow on the full design, with the record that explains it.
Timing is at SS with 5% OCV and 3% setup uncertainty, at 926 ps unless the row says otherwise.
Placement timing uses ideal clocks.
Instances count standard cells without tap cells and macros.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
   * - :doc:`01-first-synthesis`
     - ``b04285b``
     - synthesis, no wires
     - -212
     - -7.18
     - not read
     - n/a
     - n/a
     - 71,579
     - 8,917
   * - :doc:`02-first-placement`
     - ``b04285b``
     - global route
     - -226
     - -53.9
     - -9.5 (ideal clocks)
     - 0
     - n/a
     - 73,102
     - 10,127
   * - :doc:`03-placement-fixes`
     - RTL between ``97356e5`` and ``72ccbd1``, not committed
     - global route
     - +2.5
     - 0
     - -11.7 (ideal clocks)
     - 0
     - n/a
     - 72,802
     - 10,092
   * - :doc:`04-host-handshake-pins`
     - ``72ccbd1``
     - global route
     - +10.7 (889 ps: -24.4)
     - 0 (889 ps: -0.20)
     - -12.3 (ideal clocks)
     - 0
     - n/a
     - 71,914
     - 9,951
   * - :doc:`05-ci-placement-and-early-signoff`
     - ``72ccbd1``
     - global placement (CI)
     - not timed
     - not timed
     - not read
     - n/a
     - n/a
     - 72,038
     - 9,755
   * - :doc:`06-b0-sizing-check`
     - ``4748078``
     - placement, sized at 889 ps (not kept)
     - +0.1 at 889 ps
     - 0
     - -12.3 (ideal clocks)
     - n/a
     - n/a
     - 71,914
     - 9,952
   * - :doc:`07-clock-tree`
     - ``17ecbca``, with the clock script committed beside this record
     - clock tree, repaired
     - -0.1 (889 ps: -35.5)
     - -0.0001 (889 ps: -0.66)
     - +9.4
     - n/a
     - n/a
     - 79,935
     - 11,009
   * - :doc:`08-route`
     - as 07, with the first routing script
     - detailed route, 60 iterations; stopped at filling, database lost
     - -1.7 (global route)
     - -0.004 (global route)
     - +10.0 (global route)
     - 0
     - 5
     - 80,117
     - 11,029
   * - :doc:`08-route`
     - as 07, with the routing script of the record
     - detailed route from the saved global routes, filled
     - -1.7 (global route)
     - -0.004 (global route)
     - +10.0 (global route)
     - 0
     - 2
     - 80,117
     - 11,029
   * - :doc:`09-final`
     - ``57e2b81``
     - final: GDS, netlists, SPEF, timing models
     - -22.3 (extracted)
     - -1.80
     - +3.4 (SS)
     - 0
     - 2
     - 80,117
     - 11,029
   * - :doc:`10-first-signoff`
     - ``79a33e4``, layout of 09
     - sign-off of the final layout
     - -27.2 (sign-off, output ports)
     - -2.72 (output ports)
     - -5.5 (FF, test modes)
     - 0
     - 42 deck markers (72 of 360 windows), 2 router markers
     - 80,117
     - 11,029
   * - :doc:`11-second-pass`
     - ``f4960df``, netlist of ``72ccbd1``
     - final: GDS, netlists, SPEF, timing models
     - -42.3 (extracted)
     - -0.078
     - +4.0 (SS)
     - 0
     - 0 (router)
     - 80,102 (global route)
     - 11,008 (global route)
   * - :doc:`12-second-signoff`
     - ``e061c09``, layout of 11
     - sign-off of the final layout
     - -43.1 (sign-off)
     - -0.079
     - met at SS and FF in every mode
     - 0
     - 20,041 deck markers (72 of 360 windows), from lost router patches
     - 80,102 (global route)
     - 11,008 (global route)
   * - :doc:`13-b0-headroom`
     - ``afc126b`` scripts, layout of 11
     - B0 read of the final layout at 889 ps (setup at SS only)
     - -60.8 (889 ps, extracted)
     - -0.642
     - not read
     - 0
     - n/a
     - 80,102 (global route)
     - 11,008 (global route)
   * - :doc:`14-third-pass`
     - ``1089a32``, netlist of ``afc126b``
     - final: GDS, netlists, SPEF, timing models
     - +4.6 (extracted; 889 ps: -32.4)
     - 0 (889 ps: -1.91)
     - +5.8 (SS and FF, one session)
     - 0
     - 0 (router)
     - 80,941 (global route), 81,064 (final)
     - 11,151 (global route), 11,170 (final)
   * - :doc:`15-third-signoff`
     - ``1089a32``, layout of 14
     - sign-off of the final layout: SIGNOFF PASS
     - +4.6 (sign-off)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064
     - 11,170
   * - :doc:`16-b0-round1`
     - ``bb5996c``, layout of 14
     - B0 round 1 at 889 ps, SLVT swaps: SIGNOFF PASS
     - +6.4 (sign-off, 889 ps)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064
     - 11,170
   * - :doc:`17-clean-signoff`
     - ``c975191``, clean checkout
     - every stage and the whole sign-off: SIGNOFF PASS
     - +4.6 (sign-off)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064
     - 11,170
   * - :doc:`18-release`
     - ``1d91981``, layouts of 14 and 16
     - ``signoff run --release`` of A0 and B0: SIGNOFF PASS for both
     - +4.6 (A0), +6.4 (B0, 889 ps)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064
     - 11,170
   * - :doc:`19-b1-eco`
     - ``7035de9``, layout of 16 with the B1 ECO
     - B1 counter clear by functional ECO at 889 ps: SIGNOFF PASS
     - +6.3 (sign-off, 889 ps)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,178
     - 11,182
   * - :doc:`20-release-1.1`
     - ``7035de9``, layouts of 14, 16 and 19
     - ``signoff run --release`` of A0, B0 and B1: SIGNOFF PASS for all three
     - +4.6 (A0), +6.4 (B0), +6.3 (B1)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064 (A0, B0), 81,178 (B1)
     - 11,170 (A0, B0), 11,182 (B1)
   * - :doc:`21-clean-signoff-killed`
     - ``7035de9``, clean checkout
     - A0 global route, then stopped by the out-of-memory killer in detailed route
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
     - not read
   * - :doc:`22-b1-bench-review-cases`
     - ``bd7aa22``, B1 testbench only
     - B1 testbench, mutants and coverage with the CR-6, CR-7 and CR-10 checks: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`23-clean-signoff-three-revisions`
     - ``9cb189e``, clean checkout
     - ``make signoff``, A0 to GDS, B0 round 1 and B1: SIGNOFF PASS for all three, with every own check
     - +4.6 (A0), +6.4 (B0), +6.3 (B1)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064 (A0, B0), 81,178 (B1)
     - 11,170 (A0, B0), 11,182 (B1)
   * - :doc:`24-formal-split`
     - ``1330745``, formal proof only
     - ``make formal``, split by check: all checks proved at ``TAGS`` = 768, four bank counts undecided at 1,024
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`25-c0-read`
     - ``e7d108d``, read only
     - B1 database read at 833 ps by path group and unit, with a trial of threshold swaps
     - -49.7 at 833 ps (B1 unchanged meets 883 ps)
     - -4.34
     - +5.8 (FF, every mode)
     - n/a
     - n/a
     - 81,178
     - 11,182
   * - :doc:`26-c0-round1`
     - ``e7d108d``, ``4d996f1`` for the own checks
     - C0 round 1, 1,821 threshold swaps on the B1 database: SIGNOFF PASS at 833 ps, with every own check
     - +5.0 at 833 ps
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,178
     - 11,182
   * - :doc:`27-clean-signoff-four-revisions`
     - ``e4e3720``, clean checkout, ``4d996f1`` from 18:50
     - ``make signoff``, A0 to GDS, B0 round 1, B1 and C0 round 1: SIGNOFF PASS for all four, with every own check
     - +4.6 (A0), +6.4 (B0), +6.3 (B1), +5.0 (C0 at 833 ps)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064 (A0, B0), 81,178 (B1, C0)
     - 11,170 (A0, B0), 11,182 (B1, C0)
   * - :doc:`28-release-1.2`
     - ``f37c95d``
     - ``signoff run --release`` of A0, B0, B1 and C0: SIGNOFF PASS for each
     - +4.6 (A0), +6.4 (B0), +6.3 (B1), +5.0 (C0 at 833 ps)
     - 0
     - +5.8 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 81,064 (A0, B0), 81,178 (B1, C0)
     - 11,170 (A0, B0), 11,182 (B1, C0)
   * - :doc:`29-compact-placement-read`
     - ``dc68a98``, ``f59af47``
     - compact derivative, floorplan to clock tree: no overflow at placement, grid estimate, tree read
     - -0.3 at 889 ps (placement), -117.3 after the tree
     - -0.0006 (placement)
     - -6.1 (ideal clocks)
     - 0
     - n/a
     - 72,426 (placement), 80,163 (tree)
     - 9,984 (placement), 11,035 (tree)
   * - :doc:`30-compact-route-overflow`
     - ``aa54512``
     - compact route stage stopped in the first global route, which did not converge
     - n/a
     - n/a
     - n/a
     - 8,763 after five iterations
     - n/a
     - 80,163
     - 11,035
   * - :doc:`31-compact-padding`
     - ``b9274d6``
     - compact placement with padded ingress cells, stopped
     - -197.7 at 889 ps (placement)
     - -10.0
     - n/a
     - not read
     - n/a
     - not read
     - not read
   * - :doc:`32-compact-routed`
     - ``cbc9269``
     - compact derivative to GDS and views; whole sign-off fails on output setup and 12 slew pins, every other check passes
     - -44.3 at 889 ps
     - -0.92
     - +6.2 (FF, every mode)
     - 0
     - 0 (deck and router)
     - 80,274
     - 11,052
   * - :doc:`33-clean-signoff-five-levels`
     - ``34a8f99``
     - clean ``make signoff`` of five levels: A0 and B0 SIGNOFF PASS with unchanged figures; B1 and C0 not built after the compact router ran out of memory; the compact routed ECO, resumed by hand, made setup worse
     - +4.6 (A0), +6.4 (B0); compact -43.9 at 889 ps before its ECO and -83.2 after it (flow's extraction)
     - 0 (A0, B0)
     - +5.8 (A0, B0, FF, every mode)
     - 0
     - 0 (A0, B0 deck and router)
     - 81,064 (A0, B0)
     - 11,170 (A0, B0)
   * - :doc:`34-repair-without-round`
     - ``0f69f1b``
     - repair stage, threshold swaps and final views on a copy of A0 with its 35 AXI port buffers set back to plain buffers, then sign-off parasitics and slack: one swap-only round, slack PASS
     - +4.6
     - 0
     - +5.8 (FF, every mode); AXI inputs +19.0 in shift and capture at FF
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - :doc:`35-signoff-resumed-b1-c0`
     - ``0f69f1b``
     - ``make signoff`` resumed in the checkout of run 33: A0, B0, B1 and C0 SIGNOFF PASS with every own check and unchanged figures; compact OPEN as in run 32
     - +4.6 (A0), +6.4 (B0), +6.3 (B1), +5.0 (C0); compact -44.3 at 889 ps
     - 0 (A0 to C0)
     - +5.8 (A0 to C0, FF, every mode)
     - 0
     - 0 (deck and router)
     - not counted
     - 11,170 (A0, B0), 11,182 (B1, C0)

The B0 rounds have a table of their own in :doc:`b0-rounds`, and the C0 rounds in :doc:`c0-rounds`.
