# Routing stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the clock tree, or the saved global routes to route in detail again
set from_global [expr {[info exists ::env(ROUTE_FROM_GLOBAL)] && $::env(ROUTE_FROM_GLOBAL)}]
if {$from_global} {
  load_stage route_grt
} else {
  load_stage cts
}
set ::clock_tree_built 1
read_constraints func
set_routing_and_cells
set reports [report_dir route]
set grt_reports [report_dir route_grt]

set block [ord::get_db_block]
if {!$from_global} {
  # route the clock trunk on the layers of its non-default rule
  set_trunk_layers

  # route the whole design globally
  # Its extra iterations are bounded, because a run on an earlier tree was still in them after 80.
  # What overflow is left then stops the stage, and the congestion report shows where.
  route_globally initial [list -congestion_iterations 30 -congestion_report_file $grt_reports/congestion.rpt] $grt_reports route_grt
  save_pictures $build_dir/route_grt/pictures {layout congestion}

  # repair slew, capacitance and fanout on global-route parasitics
  # The test controls are left free here, as in the clock tree stage, so that their nets are seen.
  estimate_parasitics -global_routing
  report_timing $grt_reports before_repair
  unset_case_analysis [get_ports {test_mode scan_en}]
  read_constraints flow
  global_route -start_incremental
  repair_design
  detailed_placement -max_displacement $detail_displacement
  route_globally repair_design -end_incremental $grt_reports route_grt

  # bound the setup repair, with a margin for extraction
  # Extraction read the host outputs 25 ps worse than the global-route estimate (runs 08 and 09),
  # so repair aims 15 ps above zero. REPAIR_TNS_PCT and REPAIR_MAX_ITERATIONS bound how much repair
  # does, for trial runs on placements that are far from closing.
  set setup_options [list -setup_margin 15 -repair_tns 100]
  if {[info exists ::env(REPAIR_TNS_PCT)]} {
    set setup_options [list -setup_margin 15 -repair_tns $::env(REPAIR_TNS_PCT)]
  }
  if {[info exists ::env(REPAIR_MAX_ITERATIONS)]} {
    lappend setup_options -max_iterations $::env(REPAIR_MAX_ITERATIONS)
  }

  # repair setup in functional timing, LVT first and SLVT where setup still misses
  estimate_parasitics -global_routing
  read_constraints func
  global_route -start_incremental
  repair_timing -setup {*}$setup_options -verbose
  if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
    repair_timing -setup {*}$setup_options -verbose
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }

  # repair hold with the test controls free
  set hold_margin_ps 10
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_case_analysis [get_ports {test_mode scan_en}]
  read_constraints flow

  # leave hold from the test controls out of the repair
  # Sign-off holds test_mode and scan_en constant in every mode, so their hold paths are never
  # timed there. In the flow mode scan_en misses hold by 150 ps at the AXI registers' SE pins, which
  # repair cannot mend on a shared buffer tree and tries for the whole run.
  set_false_path -hold -from [get_ports {test_mode scan_en}]

  # repair hold
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  detailed_placement -max_displacement $detail_displacement
  route_globally repair_timing -end_incremental $grt_reports route_grt
  check_placement -verbose -report_file_name $grt_reports/check_placement.txt

  # report global-route timing and save
  estimate_parasitics -global_routing
  read_constraints func
  report_timing $grt_reports $period_ps
  report_cells $grt_reports
  save_stage route_grt

  # start detailed routing only near closure
  # Detailed routing takes most of an hour here, so a run that still misses setup by more than 5% of
  # the period after repair stops with its global-route database saved.
  set route_wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}]
  if {$route_wns_ps < -0.05 * $period_ps} {
    fail [format "setup misses by %.1f ps after global-route repair, more than 5%% of %d ps" $route_wns_ps $period_ps]
  }
}

# route the clock port net without the trunk rule
# Under an earlier double-width rule its wire met the M7 pin at the die edge in shapes that the
# RECTONLY rule forbids, which the router left as three violations.
[[$block findBTerm clk] getNet] setNonDefaultRule NULL

# route in detail
# Antenna repair has nothing to act on in this kit, which has no antenna rules and no diode, so a
# violation stops the stage.
route_in_detail $reports/route_drc.rpt
save_stage route ${design}_unfilled
set antenna_violations [check_antennas -report_file $reports/antenna.txt]
if {$antenna_violations > 0} {
  fail "$antenna_violations antenna violations, see $reports/antenna.txt"
}

# fill every row
# Fill goes in after routing, and only plain filler cells, because decap cells added then can
# break spacing to the wires. Every flavor's fillers are offered, because with the LVT ones alone
# the placer stopped on the RVT cells (DPL-0050).
filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose -report_file_name $reports/check_placement.txt
step "rows filled"

report_cells $reports
save_stage route
