# Routed ECO rounds

# judge the extracted wires
proc judge {label} {
  report_timing $::reports $label
  return [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# cells and their places, and the pins of every net
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# the worst setup paths with the cells and nets on them
proc watched_paths {count} {
  set watched [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set parts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set db_pin [sta::sta_to_db_pin $pin]
        lappend parts [[$db_pin getInst] getName]
        if {[$db_pin getNet] ne "NULL"} {
          lappend parts [[$db_pin getNet] getName]
        }
      }
    }
    dict set watched [get_full_name [get_property $path endpoint]] [list [get_property $path slack] [lsort -unique $parts]]
  }
  return $watched
}

# nets that the router left with violations
proc violating_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    lappend names [string map {\\ {}} $name]
  }
  close $handle
  return [lsort -unique $names]
}

# destroy the wires of nets by name
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# route in detail, and again where the router finds a pin without access
# On a routed database the router can stop on a pin without an access point (DRT-1231) on a net
# that the round did not touch. That net's wires are destroyed too and the route starts again.
proc route_changes {report} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {route_in_detail $report} message]} {
      return
    }
    set names [lsort -unique [lmap {-> name} [regexp -all -inline {[Nn]et:? (\S+)} $message] {set name}]]
    if {![string match *DRT-1231* $message] || [llength $names] == 0} {
      fail "detailed route stopped: $message"
    }
    step "detailed route stopped on pins without access ([join $names {, }]), destroying [destroy_wires $names] more wires"
  }
  fail "detailed route stopped three times on pins without access"
}

# fill every row with each flavor's fillers
proc fill_rows {} {
  filler_placement [concat {*}[lmap flavor $::cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
  global_connect
}

# one routed ECO round
# The edits run on the extracted wires of the last round. Only the new and resized cells are
# placed, and only the nets whose pins changed or moved are routed again, before the stage is
# saved and extracted. The round returns 0, with the fillers back and nothing saved, where the
# edits changed nothing.
proc eco_round {stage round edits} {
  global block reports design detail_displacement drc_nets setup_ps hold_ps slew_pins round_lines saved
  set round_start [clock seconds]
  step [format "round %d: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with violations" \
    $round $setup_ps $hold_ps $slew_pins [llength $drc_nets]]
  set watched [watched_paths 500]
  remove_fillers
  set cells_before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental

  # make the round's edits
  uplevel #0 $edits

  # place only the new and resized cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement $detail_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/check_placement_round$round.txt

  # find what changed
  set changed_cells {}
  set cells_after [cell_state]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend changed_cells $name
    }
  }
  set removed_cells [llength [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
  }]]
  set changed_nets {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed_nets $name
    }
  }
  foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed_nets [$net getName]
      }
    }
  }
  set changed_nets [lsort -unique [concat $changed_nets $drc_nets]]

  # stop where the edits changed nothing
  # A detailed route costs 15 to 20 minutes however small the change, so a round without a change
  # puts the fillers back and ends the rounds.
  if {[llength $changed_cells] == 0 && $removed_cells == 0 && [llength $changed_nets] == 0} {
    fill_rows
    lappend round_lines "round $round: repair changed nothing, no route"
    step "round $round: repair changed nothing, so the rounds end"
    return 0
  }
  set destroyed [destroy_wires $changed_nets]
  step "round $round changed or added [llength $changed_cells] cells, removed $removed_cells, destroyed the wires of $destroyed of [llength $changed_nets] changed nets"

  # route what changed
  route_globally round$round -end_incremental $reports $stage
  route_changes $reports/route_drc_round$round.rpt
  set drc_nets [violating_nets $reports/route_drc_round$round.rpt]
  set antenna_violations [check_antennas -report_file $reports/antenna_round$round.txt]
  if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations after round $round, see $reports/antenna_round$round.txt"
  }

  # fill the rows again and save before any extraction
  fill_rows
  check_placement -verbose -report_file_name $reports/check_placement_round${round}_filled.txt
  save_stage $stage
  set saved 1

  # extract the saved round and judge it
  read_extracted [stage_file $stage] $::build_dir/$stage/${design}_round$round
  lassign [judge round$round] setup_ps hold_ps
  set slew_pins [sta::max_slew_violation_count]
  report_cells $reports

  # how far slack moved on watched paths that the round did not touch
  # A path is untouched when none of its cells changed and none of its nets was routed again.
  set touched [dict create]
  foreach name [concat $changed_cells $changed_nets] {
    dict set touched $name 1
  }
  set moves {}
  set largest 0.0
  set largest_at none
  set sum 0.0
  dict for {endpoint entry} $watched {
    lassign $entry slack parts
    if {[llength [lmap part $parts {if {![dict exists $touched $part]} continue; set part}]] > 0} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
      continue
    }
    set move [expr {[get_property $pins slack_max] - $slack}]
    lappend moves $move
    set sum [expr {$sum + $move}]
    if {abs($move) > abs($largest)} {
      set largest $move
      set largest_at $endpoint
    }
  }
  set mean [expr {[llength $moves] > 0 ? $sum / [llength $moves] : 0.0}]
  set line [format "round %d: %d s, %d cells changed or added, %d removed, %d nets routed again, setup %.1f ps, hold %.1f ps, %d slew pins, %d nets with violations; untouched watched paths %d, slack moved by %.1f ps at most (%s), %.1f ps on average" \
    $round [expr {[clock seconds] - $round_start}] [llength $changed_cells] $removed_cells [llength $changed_nets] \
    $setup_ps $hold_ps $slew_pins [llength $drc_nets] [llength $moves] $largest $largest_at $mean]
  step $line
  lappend round_lines $line
  return 1
}

# swap an LVT cell for its SLVT twin
# Clock gates and the hold cells keep their flavor, and flops keep it unless allowed. A cell and
# its SLVT twin share their outline and pins in this kit, so a swap moves no wire.
proc swap_to_slvt {inst {flops 0}} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] || [regexp {^(ICG|HB|DFF)} $name]} {
    return 0
  }
  if {!$flops && [string match SDF* $name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $twin_name]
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
proc swap_slew_drivers {} {
  set swapped 0
  foreach pin [slew_violators] {
    set inst [driver_of $pin]
    if {$inst ne "NULL"} {
      incr swapped [swap_to_slvt $inst 1]
    }
  }
  step "swapped $swapped drivers of pins over the slew limit, [sta::max_slew_violation_count] pins over now"
}

# speed up the cells of failing setup paths
# Each pass swaps every LVT logic cell on the worst path of each failing endpoint, and passes stop
# once setup is met or a pass finds nothing left to swap.
proc swap_setup_paths {} {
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
}
