Third full pass, with repair in ECO rounds
==========================================

The RTL change of ``afc126b`` (ingress and skid clock gates opened from registered state, see :doc:`13-b0-headroom`) needs a new netlist, so ``make route`` and then ``make final`` built the layout again from synthesis with 8 threads.
The scripts are those of ``1089a32``, whose repair stage works in ECO rounds on the routed database.
Synthesis took 2 minutes, placement 20, the clock tree 7, routing 59, the repair stage 43 in two rounds, the threshold swaps 3 and the final stage 5.

From the stage logs::

   instances 72155, flops 11233, clock gates 27, cell area 8939.4 um2                  (synthesis)
   timing 926: setup wns_ps 8.3 tns_ps 0.0 failing_endpoints 0 hold_wns_ps -12.4       (placement, ideal clocks)
   timing 926: setup wns_ps -1.1 tns_ps -1.1 failing_endpoints 1 hold_wns_ps 8.2       (clock tree)
   timing 926: setup wns_ps 13.1 tns_ps 0.0 failing_endpoints 0 hold_wns_ps 8.5        (global route)
   [INFO DRT-0199]   Number of violations = 0.                                          (detailed route)
   timing round0: setup wns_ps -17.5 tns_ps -258.0 failing_endpoints 34 hold_wns_ps 5.8 (extracted)
   round 1: 1201 s, 178 cells changed or added, 0 removed, 334 nets routed again, setup -2.9 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations
   round 2: 1169 s, 7 cells changed or added, 0 removed, 17 nets routed again, setup 4.6 ps, hold 5.8 ps, 0 slew pins, 0 nets with violations
   swapped 0 drivers of pins over the slew limit, 0 pins over now                      (threshold swaps)
   timing 926: setup wns_ps 4.6 tns_ps 0.0 failing_endpoints 0 hold_wns_ps 5.8         (final, extracted)

Repair in ECO rounds
--------------------

Each round reads the wires of a database that a separate session extracted, so that no session that saves a database has extracted it.
The round starts global routing incrementally, repairs slew (25% margin), setup (10 ps margin, SLVT where LVT is not enough) and hold (5 ps margin, only where setup keeps 20 ps), places the new and resized cells with every other cell locked, destroys the wires of the nets whose pins changed or moved, and routes them.
The router stopped on no pin without access in either round.

The record of each round (``build/kerf_epc/repair/reports/rounds.txt``) compares the slack of the 500 worst endpoints of each path group before and after the round, on the paths none of whose cells or nets the round changed::

   round 1: untouched watched paths 212, slack moved by -93.6 ps at most (u_control_registers/read_valid$_SDFFE_PN0P_/D), -4.5 ps on average
   round 2: untouched watched paths 381, slack moved by -0.6 ps at most (u_unpacker/owned_total[1]$_SDFFE_PN0P_/D), -0.0 ps on average

The -93.6 ps of round 1 is at an AXI register, and it is a fault of the measurement, not a move.
Before the round the slack is read from the path, and after it from the pin's ``slack_max`` property, which for ``clk_axi`` takes the fast corner's latency that carries slow delays when both corners are loaded.
The same endpoint showed the same -95.7 ps in a trial of the stage on the layout of run 11, where the cell and net lists prove that nothing on it changed.
Round 1 also moved the other untouched paths by -4.5 ps on average, because the detailed router moves neighbouring wires, the clock trunks among them, around each net that it routes again.
Round 2 changed 7 cells, and no untouched path moved by more than 0.6 ps.
Against run 11, where each round routed the whole block again in 55 minutes and moved the worst slack by 5 to 50 ps, a round now takes 20 minutes, nearly all of it the detailed router's set-up on the full block.

The same stage was tried first on the routed database of run 11 (4 threads, not kept): round 1 took 22 minutes, changed 101 cells and 213 nets, took setup from -11.8 to +7.2 ps, and left no router violation.
It left 18 pins over the slew limit at a 10% slew margin, which is why the margin is 25%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - This run
   * - Setup at SS, extracted, before repair
     - -11.8 ps, 7 endpoints
     - -17.5 ps, 34 endpoints
   * - Setup on the final layout
     - -42.3 ps, 2 endpoints
     - +4.6 ps
   * - Hold, final layout (both corners in one session)
     - +4.0 ps
     - +5.8 ps
   * - Pins over the slew limit
     - 24
     - 0
   * - Repair stage
     - 111 minutes, two full routes
     - 43 minutes, 2 ECO rounds, 185 cells and 351 nets changed
   * - Router violations at the end
     - 0
     - 0

The worst path at the end of round 1 (-2.9 ps) is the select of the ingress data multiplexer, ``skid_valid``, which the placement's buffering drives through a chain of five buffers with 52 to 82 loads each.
Round 2 met it by sizing.
B0 read of this layout
----------------------

``make raise-read`` read the final database at 889 ps as in :doc:`13-b0-headroom` (4 threads, 2 minutes)::

   group                    worst_ps     tns_ps  failing   <100ps
   input to register            14.1        0.0        0       52
   register to output          -11.0      -47.9       12     1053
   register to register        -32.4    -1698.2      174     3574
   into macros                 -22.9     -162.7       15      449
   out of macros                >100        0.0        0        0

   -32.4  register to register  u_lookup_port/lookup_middle[0]$_SDFF_PP0_/QN -> u_tag_allocator/tags_busy[7]$_SDFF_PN0_/D
   -21.2  register to register  u_unpacker/owned_total[0]$_SDFFE_PN0P_/QN -> u_fabric_ingress/u_skid_gate/u_cell/ENA
   -11.0  register to output    u_clock_reset/u_core_reset/stage[1]$_DFF_P_/QN -> host_tx_first

No fabric input reaches a clock-gate enable any more, and every input-to-register path has at least +14.1 ps at 889 ps, so B0 does not depend on ``fab_rx_valid``.
The skid gate's enable now comes from the unpacker's state through ``ingress_take`` and misses 889 ps by 21.2 ps, a register path that the B0 rounds can mend.

To show that the rounds can close the rest, the same stage with ``RAISE_TRIAL=1`` swapped the LVT logic cells on the worst path of each failing endpoint to their SLVT twins, which moves no wire, and read setup again on the same extracted wires.
The database was not saved::

   trial pass 1: swapped 794 cells, setup -7.3 ps
   trial pass 2: swapped 31 cells, setup 1.9 ps
   trial: 825 cells swapped to SLVT (1.02% of 81064 cells), SLVT 2.18%, setup wns_ps 1.9 tns_ps 0.0, hold wns_ps 5.8

Threshold swaps alone close 889 ps with 1% of the cells, against the 3% that a round may change and the SLVT cap of 32%.
The RTL therefore gets no further change for B0.
The trial read hold with both corners in one session, and not in the test modes, so its hold figure is not a sign-off figure.

The sign-off of this layout is :doc:`15-third-signoff`.
