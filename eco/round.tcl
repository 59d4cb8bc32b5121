# B0 timing ECO round

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/settings.tcl
set_thread_count $threads

# pick the round and its start
# Round 1 starts from the signed-off A0 database and the parasitics that sign-off extracted from
# it. Each later round starts from the last round's final database and its sign-off parasitics.
set round $::env(ECO_ROUND)
set start_db [eco_start_db $round]
set spef_dir [eco_start_parasitics $round]
set round_dir $b0_dir/round$round
file mkdir $round_dir/reports
set reports $round_dir/reports
step "round $round from $start_db"

# read the start and its extracted wires
# Timing read wrong after swapMaster (-957 ps, where a fresh session read +1.9 ps) until the
# parasitics were read again, so they are read again after every pass.
proc read_parasitics {dir} {
  foreach {corner file} {slow SS fast FF} {
    set spef $dir/$file.spef
    if {![file exists $spef]} {
      fail "no sign-off parasitics: $spef"
    }
    read_spef -corner $corner $spef
  }
}

read_libraries
read_db $start_db
set_parasitics
set ::clock_tree_built 1
set sdc_files $b0_sdc_files
read_constraints func $b0_period_ps
read_parasitics $spef_dir
set block [ord::get_db_block]
set db [ord::get_db]
report_timing $reports before
set before_ps [expr {1e12 * [sta::worst_slack_cmd max]}]

# the LVT logic cells on the worst path of each endpoint below the target
# The data is collected before any other query, because a path object is not valid after one.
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

# the SLVT twin of an LVT logic cell, or NULL
# Clock gates, hold cells and flops keep their flavor, and the twin shares outline and pins.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG|HB|DFF|SDF)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    return NULL
  }
  return [$::db findMaster $twin_name]
}

# the least hold slack at a cell's outputs
proc output_hold_slack_ps {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && [string is double $slack]} {
      set worst [expr {min($worst, 1e12 * $slack)}]
    }
  }
  return $worst
}

# swap LVT cells to SLVT on the failing paths
# Each pass swaps every LVT logic cell on the worst path of each endpoint below the target, and
# leaves a cell whose outputs have less hold slack than the guard, because the faster cell takes
# hold from its short paths too. Hold is read for every candidate before the pass swaps any.
# Passes stop at the target, at the round's budget, or when a pass finds nothing left to swap.
set swapped {}
set held_for_hold 0
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  lassign [swap_candidates $swap_target_ps] endpoints names
  set chosen {}
  foreach name $names {
    set inst [$block findInst $name]
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    if {[output_hold_slack_ps $inst] < $hold_guard_ps} {
      incr held_for_hold
      continue
    }
    lappend chosen [list $inst $twin]
  }
  set count 0
  foreach pair $chosen {
    if {[llength $swapped] >= $swap_budget} {
      break
    }
    lassign $pair inst twin
    $inst swapMaster $twin
    lappend swapped [$inst getName]
    incr count
  }
  read_parasitics $spef_dir
  set wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}]
  step [format "pass %d: %d endpoints below %.0f ps, swapped %d cells, setup %.1f ps" \
    $pass $endpoints $swap_target_ps $count $wns_ps]
  if {$count == 0 || $wns_ps >= $swap_target_ps || [llength $swapped] >= $swap_budget} {
    break
  }
}
set swapped [lsort -unique $swapped]
step "swapped [llength $swapped] cells to SLVT, left $held_for_hold candidates for their hold slack"

# write the swaps
set handle [open $round_dir/swapped.txt w]
foreach name $swapped {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle

# report and save
# Swaps move no wire, so the round needs no placement or routing. The finish stage writes the
# views and extracts the round's database in a session of its own.
report_timing $reports after
report_cells $reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/paths_worst20_after.txt
file mkdir $round_dir/vt_swap
write_db $round_dir/vt_swap/$design.odb
step [format "round %d saved: setup %.1f ps before, %.1f ps after, hold %.1f ps (both corners loaded)" \
  $round $before_ps [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
