# Flow library

set flow_lib_dir [file dirname [info script]]
foreach part {platform database floorplan_tools reports pictures routing} {
  source $flow_lib_dir/$part.tcl
}

# the block's settings, floorplan and clock tree
# BLOCK_FLOW names another block folder, such as the compact derivative's.
set block_flow flow/kerf_epc
if {[info exists ::env(BLOCK_FLOW)]} {
  set block_flow $::env(BLOCK_FLOW)
}

# report progress with the elapsed time
set flow_start [clock seconds]
proc step {text} {
  puts [format "flow: %5d s  %s" [expr {[clock seconds] - $::flow_start}] $text]
}

# stop with a message
proc fail {text} {
  puts "flow: FAIL $text"
  exit 1
}
