# Routed ECO stage after the threshold swaps

source flow/lib/flow.tcl
source $block_flow/setup.tcl
source flow/lib/rounds.tcl
set_thread_count $threads

# load the swapped database
load_stage vt_swap
set ::clock_tree_built 1
set_routing_and_cells
set_trunk_layers
set reports [report_dir route_eco]
set block [ord::get_db_block]

# extract the routed wires
read_extracted [stage_file vt_swap] $build_dir/route_eco/${design}_round0
read_constraints func
lassign [judge round0] setup_ps hold_ps
set slew_pins [sta::max_slew_violation_count]
set drc_nets {}
set round_lines {}
set saved 0

# repair slew on the extracted wires in one routed round
# A swapped gate can load a long net more than repair allowed for. repair_design is given a
# smaller margin than in the repair stage, so that it takes only the pins over the limit or just
# under it and leaves the rest of the routed layout as it is.
if {$setup_ps < 0 || $slew_pins > 0} {
  eco_round route_eco 1 {repair_design -slew_margin $eco_slew_margin_pct}
}

# take what setup still misses by threshold swaps, which move no wire
if {$setup_ps < 0 || $slew_pins > 0} {
  swap_slew_drivers
  swap_setup_paths
  set setup_ps [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold_ps [expr {1e12 * [sta::worst_slack_cmd min]}]
  set slew_pins [sta::max_slew_violation_count]
  save_stage route_eco
  set saved 1
}
if {!$saved} {
  save_stage route_eco
}

# report
set handle [open $reports/rounds.txt w]
puts $handle [join $round_lines \n]
close $handle
step [format "after the ECO: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with violations" \
  $setup_ps $hold_ps $slew_pins [llength $drc_nets]]
report_timing $reports $period_ps
report_cells $reports
