# Timing model of the block at one corner

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# pick the corner
# Each corner's model is written in a session of its own. With both corners loaded, the fast model
# takes the slow clock-to-output, which hides hold misses at the top.
set corner $::env(MODEL_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]

# read the final database with that corner's Liberty alone
read_db [stage_file final]
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
set vt_names {L LVT R RVT SL SLVT}
foreach flavor $cell_flavors {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $flavor]_${kit_corner}_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set_parasitics
read_spef $build_dir/final/${design}_$corner.spef

# read the constraints without the port driver
# The driving cell would count into every arc of the model, the clock port's included, and the
# top sets its own drivers. A set_drive 0 after the SDC leaves the cell's delay in place (27.5 ps
# at clk on the run-14 layout), so the SDC's set_driving_cell is skipped while it is read.
set ::clock_tree_built 1
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} {}
}
read_constraints func
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  rename ${command}_kept $command
}

# write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/final/${design}_$corner.lib
step "wrote $build_dir/final/${design}_$corner.lib"
