# B0 headroom on the routed layout

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the final database with its extracted wires
# Only setup at SS is read. Hold does not depend on the period, and with both corners loaded the
# fast corner of clk_axi carries slow latencies.
load_stage final
set ::clock_tree_built 1
foreach corner {slow fast} {
  set spef $build_dir/final/${design}_$corner.spef
  if {![file exists $spef]} {
    fail "no extracted parasitics: $spef"
  }
  read_spef -corner $corner $spef
}
read_constraints_checked func $raise_period_ps
set reports [report_dir raise_read]

# keep the setup uncertainty of A0
# The specification's limits hold the uncertainty at 3% of 926 ps for both steppings, which is
# more than 3% of 889 ps.
set setup_uncertainty_ps [expr {0.03 * $period_ps}]
set_clock_uncertainty -setup $setup_uncertainty_ps [get_clocks clk]
set_clock_uncertainty -setup [expr {2 * $setup_uncertainty_ps}] [get_clocks clk_axi]

# the kind of a path's start or end
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  return register
}

# the group of a path
proc path_group {path} {
  set start [pin_kind [get_property $path startpoint]]
  set end [pin_kind [get_property $path endpoint]]
  if {$start eq "port" && $end eq "port"} {
    return "input to output"
  }
  if {$start eq "port"} {
    return [expr {$end eq "macro" ? "input to macro" : "input to register"}]
  }
  if {$end eq "port"} {
    return [expr {$start eq "macro" ? "macro to output" : "register to output"}]
  }
  if {$end eq "macro"} {
    return "into macros"
  }
  if {$start eq "macro"} {
    return "out of macros"
  }
  return "register to register"
}

# sort the worst path of each endpoint into its group
set window_ps 100
set groups {"input to register" "register to output" "register to register" "into macros" "out of macros" "input to output" "input to macro" "macro to output"}
foreach group $groups {
  dict set worst $group ""
  dict set tns $group 0.0
  dict set failing $group 0
  dict set near $group 0
}
set paths [find_timing_paths -path_delay max -slack_max $window_ps -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
step "[llength $paths] endpoints within $window_ps ps at $raise_period_ps ps"
set failing_lines {}
foreach path $paths {
  set group [path_group $path]
  set slack [get_property $path slack]
  dict incr near $group
  if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  if {$slack < 0} {
    dict set tns $group [expr {[dict get $tns $group] + $slack}]
    dict incr failing $group
    lappend failing_lines [format "%8.1f  %-20s  %s -> %s" $slack $group \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# write the table
set handle [open $reports/groups_$raise_period_ps.txt w]
set header [format "%-22s %10s %10s %8s %8s" group worst_ps tns_ps failing "<${window_ps}ps"]
puts $handle $header
puts $header
foreach group $groups {
  set value [dict get $worst $group]
  set worst_text [expr {$value eq "" ? ">$window_ps" : [format %.1f $value]}]
  set line [format "%-22s %10s %10.1f %8d %8d" $group $worst_text [dict get $tns $group] \
    [dict get $failing $group] [dict get $near $group]]
  puts $handle $line
  puts $line
}
puts $handle ""
puts $handle "failing endpoints, worst path each:"
puts $handle [join $failing_lines \n]
close $handle
report_timing $reports $raise_period_ps
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/paths_worst20_$raise_period_ps.txt
step "B0 read done: $reports/groups_$raise_period_ps.txt"

# try threshold swaps on the failing paths
# This is the first tool that a B0 round has. LVT logic cells on the worst path of each failing
# endpoint become their SLVT twins, which share outline and pins, so the wires and the extracted
# parasitics stay valid. The database is not saved.
if {[info exists ::env(RAISE_TRIAL)] && $::env(RAISE_TRIAL)} {
  set db [ord::get_db]
  set swapped_total 0
  for {set pass 1} {$pass <= 10 && [sta::worst_slack_cmd max] < 0} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(ICG|HB|DFF|SDF)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
          continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr count
        }
      }
    }
    incr swapped_total $count
    step [format "trial pass %d: swapped %d cells, setup %.1f ps" $pass $count [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$count == 0} {
      break
    }
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set line [format "trial: %d cells swapped to SLVT (%.2f%% of %d cells), SLVT %.2f%%, setup wns_ps %.1f tns_ps %.1f, hold wns_ps %.1f" \
    $swapped_total [expr {100.0 * $swapped_total / $cells}] $cells [expr {100.0 * $slvt / $cells}] \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  set handle [open $reports/trial_$raise_period_ps.txt w]
  puts $handle $line
  close $handle
  step $line
}
