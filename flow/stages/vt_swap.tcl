# Threshold swap stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
source flow/lib/rounds.tcl
set_thread_count $threads

# load the repaired database and its extracted wires
# A cell and its SLVT twin share their outline and pins in this kit, so a swap moves no wire and
# the extracted parasitics stay valid. The last misses are taken here without routing again.
load_stage repair
set ::clock_tree_built 1
set reports [report_dir vt_swap]
set vt_dir $build_dir/vt_swap
set block [ord::get_db_block]
read_extracted [stage_file repair] $vt_dir/$design
read_constraints func
report_timing $reports before

# swap the drivers of pins over the slew limit, then the cells of failing setup paths
swap_slew_drivers
swap_setup_paths
set hold_ps [expr {1e12 * [sta::worst_slack_cmd min]}]
step [format "setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] $hold_ps [sta::max_slew_violation_count]]

# report and save
report_timing $reports $period_ps
report_cells $reports
save_stage vt_swap
