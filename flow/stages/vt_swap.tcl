# Threshold swap stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the repaired database and its extracted wires
# A cell and its SLVT twin share their outline and pins in this kit, so a swap moves no wire and
# the extracted parasitics stay valid. The last misses are taken here without routing again.
load_stage repair
set ::clock_tree_built 1
set reports [report_dir vt_swap]
set vt_dir $build_dir/vt_swap
set block [ord::get_db_block]
read_extracted [stage_file repair] $vt_dir/$design
read_constraints func
report_timing $reports before
set db [ord::get_db]

# swap an LVT cell for its SLVT twin
# Clock gates and the hold cells keep their flavor, and flops keep it unless allowed.
proc swap_to_slvt {inst {flops 0}} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] || [regexp {^(ICG|HB|DFF)} $name]} {
    return 0
  }
  if {!$flops && [string match SDF* $name]} {
    return 0
  }
  set twin [$::db findMaster $twin_name]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# the instance that drives a pin's net
proc driver_of {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# pins over their slew limit
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# speed up the drivers of pins over the slew limit
# Flops are swapped here too, because a scan flop with only its x1 size drove 12 loads at 355 ps
# on the layout of run 09.
set swapped 0
foreach pin [slew_violators] {
  set inst [driver_of $pin]
  if {$inst ne "NULL"} {
    incr swapped [swap_to_slvt $inst 1]
  }
}
step "swapped $swapped drivers of pins over the slew limit, [sta::max_slew_violation_count] pins over now"

# speed up the cells of failing setup paths
# Each pass swaps every LVT logic cell on the worst path of each failing endpoint, and passes stop
# once setup is met or a pass finds nothing left to swap.
for {set pass 1} {$pass <= 10 && [sta::worst_slack_cmd max] < 0} {incr pass} {
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      incr count [swap_to_slvt [[sta::sta_to_db_pin $pin] getInst]]
    }
  }
  step [format "pass %d: swapped %d cells, setup %.1f ps" $pass $count [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {$count == 0} {
    break
  }
}
set hold_ps [expr {1e12 * [sta::worst_slack_cmd min]}]
step [format "setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] $hold_ps [sta::max_slew_violation_count]]

# report and save
report_timing $reports $period_ps
report_cells $reports
save_stage vt_swap
