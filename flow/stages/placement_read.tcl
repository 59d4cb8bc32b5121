# Placement read at global route

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the placement with its global-route congestion
# The place stage routes globally for the congestion map and saves its table. Timing is read on
# placement wires at the slow corner, before the clock tree.
load_stage place
read_constraints_checked func $period_ps
set_routing_and_cells
set reports [report_dir read]
set congestion_table $build_dir/grt/reports/overflow.txt
if {![file exists $congestion_table]} {
  fail "no congestion table from the place stage: $congestion_table"
}

# copy the usage by layer
set handle [open $congestion_table]
set table [read $handle]
close $handle
set usage_lines {}
foreach line [split $table \n] {
  if {[regexp {^(M\d|Total)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
    lappend usage_lines [format "%-6s %10d %10d %7.2f%% %8d" $layer $resource $demand $usage $overflow]
  }
}
if {[llength $usage_lines] < 2} {
  fail "no layer rows in $congestion_table"
}

# read placed utilization
report_cells $reports

# read setup by path group at the slow corner
estimate_parasitics -placement
report_path_groups $reports $period_ps 100
report_timing $reports $period_ps

# show the fabric input paths
report_checks -scenes slow -path_delay max -from [get_ports fab_rx_*] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/fabric_input_paths.txt
set fabric_path [lindex [find_timing_paths -path_delay max -from [get_ports fab_rx_*] -sort_by_slack] 0]
set fabric_line [format "fabric inputs: worst slack %.1f ps, %s -> %s" [get_property $fabric_path slack] \
  [get_full_name [get_property $fabric_path startpoint]] [get_full_name [get_property $fabric_path endpoint]]]

# write the summary
set handle [open $reports/summary.txt w]
puts $handle "global-route usage by layer"
puts $handle [format "%-6s %10s %10s %8s %8s" layer resource demand usage overflow]
puts $handle [join $usage_lines \n]
puts $handle ""
set cells [open $reports/cells.txt]
puts $handle [string trim [read $cells]]
close $cells
puts $handle ""
set groups [open $reports/groups_$period_ps.txt]
puts $handle [join [lrange [split [read $groups] \n] 0 8] \n]
close $groups
puts $handle ""
puts $handle $fabric_line
close $handle
step "read written to $reports/summary.txt"
puts [exec cat $reports/summary.txt]
