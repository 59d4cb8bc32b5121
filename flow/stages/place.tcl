# Placement stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads
set global_only [expr {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)}]

# load the floorplan
load_stage floorplan
read_constraints_checked func
set_routing_and_cells
set reports [report_dir place]

# swap flops for scan flops
source flow/scan/scan_replace.tcl
global_connect

# pad the cells of crowded units
# The padding reserves room beside them for the cells that the clock tree and hold repair add later.
foreach {pattern sites} $placement_padding {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

# place globally
# CI places without timing or routability, which is enough to judge the constraints, macros and
# supplies in a few minutes.
set placement_options [list -density $place_density]
if {!$global_only} {
  lappend placement_options -timing_driven -routability_driven
}
global_placement {*}$placement_options
step "global placement done"

# stitch scan chains
set scan_chains_file $reports/scan_chains.txt
source flow/scan/scan_stitch.tcl
global_connect

# check what CI holds the flow to
check_constraints $reports/check_setup.txt
check_macros
check_supplies false
report_cells $reports
save_stage place ${design}_global
if {$global_only} {
  exit
}

# buffer the ports
buffer_ports -inputs -outputs
step "ports buffered"

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
step "design repaired"

# repair setup
# The deepest paths need RTL changes and keep failing, but the pass still closes the paths that
# wires and fanout hold back.
repair_timing -setup
step "setup repaired"

# legalize
detailed_placement -max_displacement $detail_displacement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt
step "detailed placement done"

# report at the A0 and B0 periods
estimate_parasitics -placement
report_cells $reports
foreach period [list $period_ps $raise_period_ps] {
  read_constraints func $period
  report_timing $reports $period
  report_worst_paths $reports $period
}
read_constraints func
save_stage place

# route globally for the congestion map
set grt_reports [report_dir grt]
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file $grt_reports/congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp {Final congestion report:\n(.*?\nTotal[^\n]*)\n} $route_log -> table]} {
  fail "no congestion table in the global router's output"
}
set handle [open $grt_reports/overflow.txt w]
puts $handle $table
close $handle
regexp -line {^Total.*\s(\d+)\s*$} $table -> overflow
step "global route: total overflow $overflow"
save_stage grt
save_pictures $build_dir/grt/pictures {layout congestion}
