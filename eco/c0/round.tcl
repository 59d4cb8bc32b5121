# C0 timing ECO round

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/c0/settings.tcl
set_thread_count $threads

# pick the round and its start
set round $::env(ECO_ROUND)
set start_db [c0_start_db $round]
set spef_dir [c0_start_parasitics $round]
set round_dir $c0_dir/round$round
set reports $round_dir/reports
file mkdir $reports
step "round $round from $start_db"

# read the start at the slow corner with its sign-off parasitics
read_one_corner $start_db slow $spef_dir
set sdc_files $c0_sdc_files
read_constraints_checked func $c0_period_ps
set block [ord::get_db_block]
report_timing $reports before
set before_ps [expr {1e12 * [sta::worst_slack_cmd max]}]

# read the hold slack that the fast corner gave each mode
# A cell is kept at LVT where any mode leaves its outputs less hold slack than the guard.
set hold_guard_ps 10.0
set hold_slack [dict create]
foreach mode {func shift capture} {
  set file $round_dir/hold/hold_$mode.txt
  if {![file exists $file]} {
    fail "no hold map $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name slack
    if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
      dict set hold_slack $name $slack
    }
  }
  close $handle
}
step "hold maps read: [dict size $hold_slack] swappable cells under 40 ps in some mode"

# the cells on the worst path of each endpoint below the target
# The names are collected before any other query, because a path object is not valid after one.
proc swap_candidates {target_ps} {
  set names {}
  set paths [find_timing_paths -path_delay max -slack_max $target_ps \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
  }
  return [list [llength $paths] [lsort -unique $names]]
}

# swap LVT cells to SLVT on the paths below the target
# Each pass swaps every LVT logic cell on the worst path of each endpoint below the target, and
# stops at the target, at the round's budget, or when a pass finds nothing left to swap. The
# parasitics are read again after each pass, since timing reads wrong after swapMaster until
# they are.
set swap_target_ps 5.0
set swap_budget 2000
set swapped {}
set held_for_hold {}
for {set pass 1} {$pass <= 20} {incr pass} {
  lassign [swap_candidates $swap_target_ps] endpoints names
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    if {[dict exists $hold_slack $name] && [dict get $hold_slack $name] < $hold_guard_ps} {
      lappend held_for_hold $name
      continue
    }
    if {[llength $swapped] >= $swap_budget} {
      break
    }
    $inst swapMaster $twin
    lappend swapped $name
    incr count
  }
  read_spef $spef_dir/SS.spef
  set wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}]
  step [format "pass %d: %d endpoints below %.0f ps, swapped %d cells, setup %.1f ps" \
    $pass $endpoints $swap_target_ps $count $wns_ps]
  if {$count == 0 || $wns_ps >= $swap_target_ps || [llength $swapped] >= $swap_budget} {
    break
  }
}
set held_for_hold [lsort -unique $held_for_hold]
step "swapped [llength $swapped] cells to SLVT, kept [llength $held_for_hold] at LVT for their hold slack"

# write the swaps and the cells kept for hold
set handle [open $round_dir/swapped.txt w]
foreach name $swapped {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle
set handle [open $round_dir/held_for_hold.txt w]
foreach name $held_for_hold {
  puts $handle "$name [dict get $hold_slack $name]"
}
close $handle

# report and save
# Swaps move no wire, so the round needs no placement or routing. The finish stage writes the
# views and extracts the round's database in a session of its own.
report_timing $reports after
report_cells $reports
report_worst_paths $reports after 2000
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/paths_worst20_after.txt
file mkdir $round_dir/vt_swap
write_db $round_dir/vt_swap/$design.odb
step [format "round %d saved: setup %.1f ps before, %.1f ps after at the slow corner" \
  $round $before_ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
