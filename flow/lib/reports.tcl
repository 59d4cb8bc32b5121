# Checks and reports

# read the constraints, and fail on any object that they name and the netlist lacks
proc read_constraints_checked {mode {period_ps ""}} {
  utl::teeStringBegin
  read_constraints $mode $period_ps
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|matched nothing|no .* matched).*$} $log]
  if {[llength $misses] > 0} {
    fail "[llength $misses] constraints name nothing in the netlist:\n[join $misses \n]"
  }
  step "constraints: mode $mode, every name matched"
}

# fail on unconstrained endpoints and other gaps in the constraints
proc check_constraints {report_file} {
  check_setup -verbose > $report_file
  check_setup -unconstrained_endpoints > $report_file.endpoints
  set handle [open $report_file.endpoints]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    fail "unconstrained endpoints (see $report_file.endpoints):\n[join [lrange [split $text \n] 0 9] \n]"
  }
  step "constraints: no unconstrained endpoint"
}

# fail on a macro that is unplaced, outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $m4_pitch} {
      lappend errors "$name is off the site and M4 grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $errors] > 0} {
    fail "illegal macros:\n[join $errors \n]"
  }
  step "macros: [llength $placed] fixed, inside the core, on grid, no overlap"
}

# fail on a supply pin without its net, or a supply net that does not reach the grid
# The grid itself is traced only where asked, because it takes a minute or two and placement
# leaves it as the floorplan built it.
proc check_supplies {{trace_grid true}} {
  set block [ord::get_db_block]
  set errors {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $errors] > 0} {
    fail "[llength $errors] unconnected supply pins:\n[join [lrange $errors 0 19] \n]"
  }
  foreach net {VDD VSS} {
    if {[[$block findNet $net] getBTerms] eq ""} {
      fail "supply $net has no block pin"
    }
    if {$trace_grid && [catch {check_power_grid -net $net} message]} {
      fail "supply $net does not reach every pin: $message"
    }
  }
  if {$trace_grid} {
    step "supplies: $count supply pins connected, VDD and VSS grids pass check_power_grid"
  } else {
    step "supplies: $count supply pins connected, both nets have block pins"
  }
}

# floorplan figures
proc report_floorplan {dir} {
  report_design_area
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set handle [open $dir/floorplan.txt w]
  puts $handle [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $handle [format "core_um %.3f %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $handle [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
  close $handle
}

# setup timing, summary and worst paths
# Setup binds at the slow corner, so the worst figures over both corners are the slow corner's.
proc report_timing {dir label} {
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  set line [format "setup wns_ps %.1f tns_ps %.1f failing_endpoints %d hold_wns_ps %.1f" $wns $tns $failing $hold]
  puts "timing $label: $line"
  set handle [open $dir/timing_$label.txt w]
  puts $handle $line
  close $handle
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $dir/paths_$label.txt
  report_checks -scenes slow -path_delay max -group_path_count 5 -format end
}

# utilization and cell counts
proc report_cells {dir} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set taps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set line [format "cells %d area_um2 %.1f taps %d utilization_pct %.1f slvt_pct %.1f" $cells $area $taps \
    [expr {100 * [rsz::utilization]}] [expr {100.0 * $slvt / max(1, $cells)}]]
  puts "placement: $line"
  set handle [open $dir/cells.txt w]
  puts $handle $line
  close $handle
}

# the module of a pin, or "port"
proc pin_module {name is_port} {
  if {$is_port} {
    return port
  }
  set parts [split $name /]
  if {[llength $parts] < 3} {
    return top
  }
  return [lindex $parts 0]
}

# a register or port name with its bit indices taken out, so that the bits of one bus meet
proc bus_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {/[A-Z0-9]+$} $name {} name
  return $name
}

# worst setup paths, one for each pair of start and end buses, with depth and wire share
# Levels count every cell output between the launch and the capture, and buffers count those of
# BUF, HB and INV cells. Distance is the Manhattan distance between the start and end cells.
proc report_worst_paths {dir label {endpoints 2000}} {
  set ends [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
  set seen [dict create]
  set groups [dict create]
  set rows {}
  foreach end $ends {
    set slack [get_property $end slack]
    set points [get_property $end points]
    set levels 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    set ends_xy {}
    set names {}
    set modules {}
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set is_port [get_property $pin is_port]
      set name [get_full_name $pin]
      if {$is_port} {
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
      } else {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set box [$inst getBBox]
      }
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$previous ne ""} {
        if {[get_property $pin direction] eq "output"} {
          set cell_delay [expr {$cell_delay + $arrival - $previous}]
          incr levels
          if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            incr buffers
          }
        } else {
          set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
      }
      set previous $arrival
      if {[llength $names] == 0 || $point eq [lindex $points end]} {
        lappend names $name
        lappend modules [pin_module $name $is_port]
        lappend ends_xy $xy
      }
    }
    lassign $ends_xy start_xy end_xy
    set distance [ord::dbu_to_microns [expr {abs([lindex $start_xy 0] - [lindex $end_xy 0]) + abs([lindex $start_xy 1] - [lindex $end_xy 1])}]]
    set pair [join $modules { -> }]
    if {$slack < 0} {
      dict incr groups $pair
    }
    set key "[bus_name [lindex $names 0]] [bus_name [lindex $names 1]]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set launch [get_property [lindex $points 0] arrival]
    lappend rows [format "%8.1f %6d %7d %8.1f %8.1f %8.1f  %-40s %s -> %s  %.0f um" $slack $levels $buffers \
      $launch $cell_delay $wire_delay $pair [lindex $names 0] [lindex $names 1] $distance]
  }
  set handle [open $dir/worst_paths_$label.txt w]
  puts $handle "# worst setup path of each pair of start and end buses, of the $endpoints worst endpoints"
  puts $handle "# slack_ps levels buffers launch_ps cells_ps wires_ps  modules  start -> end  distance"
  puts $handle [join $rows \n]
  puts $handle "\n# failing endpoints among them by start and end module"
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts $handle [format "%6d  %s" $count $pair]
  }
  close $handle
  step "timing $label: [llength $rows] distinct paths in $dir/worst_paths_$label.txt"
}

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

# sort the worst path of each endpoint within a window into its group, and write the table
proc report_path_groups {reports label window_ps} {
  set groups {"input to register" "register to output" "register to register" "into macros" "out of macros" "input to output" "input to macro" "macro to output"}
  foreach group $groups {
    dict set worst $group ""
    dict set tns $group 0.0
    dict set failing $group 0
    dict set near $group 0
  }
  set paths [find_timing_paths -path_delay max -slack_max $window_ps -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  step "[llength $paths] endpoints within $window_ps ps at $label ps"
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
  set handle [open $reports/groups_$label.txt w]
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
}
