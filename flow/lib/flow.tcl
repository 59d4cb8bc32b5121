# Flow library

set flow_lib_dir [file dirname [info script]]
foreach part {platform database floorplan_tools reports pictures routing} {
  source $flow_lib_dir/$part.tcl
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
