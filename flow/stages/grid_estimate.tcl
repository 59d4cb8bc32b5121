# Static drop estimate of the supply grid

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load a placed or routed database
# GRID_DB names the database and GRID_DIR the folder for the voltage maps. Cell power comes from
# the timer at the slow corner with one toggle in ten cycles on every input, and every macro draws
# the specification's figure, so the same estimate can be read on any layout and compared.
foreach name {GRID_DB GRID_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
read_libraries
read_db $::env(GRID_DB)
set_parasitics
set ::clock_tree_built 1
read_constraints func $period_ps
estimate_parasitics -placement
set out_dir $::env(GRID_DIR)
file mkdir $out_dir

# set the activity and the macro power
set_power_activity -input -activity 0.1 -duty 0.5
set macro_power {fakeram7_64x256 3e-3 fakeram7_256x32 1.5e-3 fakeregfile_128x64 1.5e-3}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_power $master]
  }
}

# solve each rail from the block's supply pins
set voltage 0.7
set lines {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net VDD -voltage $voltage
  set_pdnsim_net_voltage -net VSS -voltage 0
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -voltage_file $out_dir/$net.voltage.csv
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*(\S*)V} $text -> drop unit]} {
    fail "no worst-case drop in the solver's report for $net"
  }
  set scale [dict get {{} 1.0 m 1e-3 u 1e-6} $unit]
  set drop_mv [expr {1000.0 * $drop * $scale}]
  lappend lines [format "%s: worst drop %.2f mV, %.2f%% of %.2f V" $net $drop_mv [expr {100.0 * $drop_mv / 1000.0 / $voltage}] $voltage]
}
set handle [open $out_dir/drop.txt w]
puts $handle [join $lines \n]
close $handle
step "grid estimate of $::env(GRID_DB):\n[join $lines \n]"
