# Routing steps

# give the clock trunk the layers of its non-default rule
# The global router gives the clock layer range only to clock nets without register pins, which
# are the trunk nets here and the roots of the gated trees.
proc set_trunk_layers {} {
  set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    fail "no clock_trunk rule in the clock tree database"
  }
  set trunk_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set rule [$trunk_rule getLayerRule $layer]
    if {$rule ne "NULL" && [$rule getSpacing] > [$layer getSpacing]} {
      lappend trunk_layers [$layer getName]
    }
  }
  if {[llength $trunk_layers] == 0} {
    fail "the clock_trunk rule widens no layer"
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
  puts "route: signals on [join $::signal_layers -], clock trunk on [lindex $trunk_layers 0]-[lindex $trunk_layers end]"
}

# route globally and fail on overflow
# A run that leaves overflow is not worth detailed routing, so the router stops there, with the
# database saved under failed_stage, and the congestion map shows where.
proc route_globally {label arguments report_dir failed_stage} {
  utl::teeStringBegin
  set failed [catch {global_route -verbose {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {[regexp {Final congestion report:\n(.*?\nTotal[^\n]*)\n} $log -> table]} {
    set handle [open $report_dir/overflow_$label.txt w]
    puts $handle $table
    close $handle
    regexp -line {^Total.*\s(\d+)\s*$} $table -> overflow
  }
  if {$failed} {
    save_stage $failed_stage ${::design}_failed
    fail "global route ($label) stopped: $message"
  }
  if {[info exists overflow] && $overflow > 0} {
    save_stage $failed_stage ${::design}_failed
    fail "global route ($label) left $overflow overflow"
  }
  step "global route ($label): no overflow"
}

# route in detail
# The violations reached their floor by the ninth iteration and stayed there to the 57th, which
# took another 15 minutes, so the router stops after 20.
proc route_in_detail {report} {
  detailed_route \
    -output_drc $report \
    -drc_report_iter_step 5 \
    -droute_end_iter 20 \
    -verbose 1
  step "detailed route done"
}
