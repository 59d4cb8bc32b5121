# C0 read of a routed database at one corner

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/c0/settings.tcl
set_thread_count $threads

# pick the database, corner, mode and period
set database $b1_db
if {[info exists ::env(READ_DB)]} {
  set database $::env(READ_DB)
}
set spef_dir $b1_parasitics
if {[info exists ::env(READ_PARASITICS)]} {
  set spef_dir $::env(READ_PARASITICS)
}
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set period $::env(READ_PERIOD_PS)
set label ${mode}_${corner}_$period
set reports $::env(READ_DIR)
file mkdir $reports
step "read $database at $corner, mode $mode, $period ps"

# load the corner and the C0 constraints
read_one_corner $database $corner $spef_dir
set sdc_files $c0_sdc_files
read_constraints_checked $mode $period

# summary line
set check [expr {$corner eq "slow" ? "max" : "min"}]
set wns [expr {1e12 * [sta::worst_slack_cmd $check]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd $check]}]
set failing [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set line [format "%s %s: wns_ps %.1f tns_ps %.1f failing_endpoints %d" $label [expr {$check eq "max" ? "setup" : "hold"}] \
  $wns $tns [llength $failing]]
set handle [open $reports/summary_$label.txt w]
puts $handle $line
close $handle
step $line

# failing endpoints by path group and by unit
foreach group $path_groups {
  dict set group_tns $group 0.0
  dict set group_count $group 0
  dict set group_worst $group ""
}
set unit_tns [dict create]
set unit_count [dict create]
foreach path $failing {
  set slack [get_property $path slack]
  set group [path_group $path]
  set endpoint [get_property $path endpoint]
  set unit [pin_module [get_full_name $endpoint] [get_property $endpoint is_port]]
  dict set group_tns $group [expr {[dict get $group_tns $group] + $slack}]
  dict incr group_count $group
  if {[dict get $group_worst $group] eq ""} {
    dict set group_worst $group $slack
  }
  if {![dict exists $unit_tns $unit]} {
    dict set unit_tns $unit 0.0
    dict set unit_count $unit 0
  }
  dict set unit_tns $unit [expr {[dict get $unit_tns $unit] + $slack}]
  dict incr unit_count $unit
}
set handle [open $reports/groups_$label.txt w]
puts $handle [format "%-22s %10s %10s %8s" group worst_ps tns_ps failing]
foreach group $path_groups {
  set worst [dict get $group_worst $group]
  puts $handle [format "%-22s %10s %10.1f %8d" $group [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
    [dict get $group_tns $group] [dict get $group_count $group]]
}
puts $handle ""
puts $handle [format "%-22s %10s %8s" unit tns_ps failing]
foreach unit [lsort [dict keys $unit_tns]] {
  puts $handle [format "%-22s %10.1f %8d" $unit [dict get $unit_tns $unit] [dict get $unit_count $unit]]
}
close $handle
step "groups and units in $reports/groups_$label.txt"

# stop here for hold
if {$check eq "min"} {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/paths_$label.txt
  step "hold read done"
  exit 0
}

# the worst path of each group, with its cells
set shown {}
set handle [open $reports/group_paths_$label.txt w]
foreach path [find_timing_paths -path_delay max -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set group [path_group $path]
  if {$group in $shown} {
    continue
  }
  lappend shown $group
  puts $handle [format "%s: slack %.1f ps, %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set master port
    if {![get_property $pin is_port]} {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      set master [$master getName]
    }
    set increment [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    puts $handle [format "  %8.1f %7.1f  %-34s %s" $arrival $increment $master [get_full_name $pin]]
    set previous $arrival
  }
  puts $handle ""
}
close $handle
step "worst path of each group in $reports/group_paths_$label.txt"

# cell and wire delay of the worst paths
report_worst_paths $reports $label 2000
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/paths_$label.txt

# the SLVT share if every LVT logic cell on a failing path were swapped
# Every path to a failing endpoint counts, up to 20 per endpoint, not only the worst.
set candidates [dict create]
set slvt_swappable 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 20] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $candidates [$inst getName]]} {
      continue
    }
    dict set candidates [$inst getName] 1
    if {[slvt_twin $inst] ne "NULL"} {
      incr slvt_swappable
    }
  }
}
lassign [slvt_count] cells slvt
set line [format "%s: %d cells on failing paths, %d of them LVT logic with an SLVT twin; SLVT %d of %d cells (%.2f%%), %.2f%% with every one swapped" \
  $label [dict size $candidates] $slvt_swappable $slvt $cells [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * ($slvt + $slvt_swappable) / $cells}]]
set handle [open $reports/slvt_$label.txt w]
puts $handle $line
close $handle
step $line

# try every swap in this session, without saving
# Passes swap the LVT logic cells of the worst path of every failing endpoint until none is left.
# The parasitics are read again after each pass, since timing reads wrong after swapMaster until
# they are. This shows how far threshold swaps alone can go, with no budget or hold guard.
if {[info exists ::env(READ_TRIAL)] && $::env(READ_TRIAL)} {
  set swapped 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      set inst [[ord::get_db_block] findInst $name]
      set twin [slvt_twin $inst]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr count
      }
    }
    incr swapped $count
    read_spef $spef_dir/SS.spef
    step [format "trial pass %d: swapped %d cells (%d in all), setup wns_ps %.1f tns_ps %.1f" $pass $count $swapped \
      [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    if {$count == 0} {
      break
    }
  }
  lassign [slvt_count] cells slvt
  set line [format "%s trial: %d swaps, SLVT %.2f%%, setup wns_ps %.1f tns_ps %.1f failing_endpoints %d" $label $swapped \
    [expr {100.0 * $slvt / $cells}] [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]]
  set handle [open $reports/trial_$label.txt w]
  puts $handle $line
  close $handle
  step $line
  report_worst_paths $reports ${label}_trial 2000
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/paths_${label}_trial.txt
}
step "setup read done"
