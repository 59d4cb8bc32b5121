# Routed repair stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the routed database
load_stage route
set ::clock_tree_built 1
set_routing_and_cells
set_trunk_layers
set reports [report_dir repair]
set repair_dir $build_dir/repair
set block [ord::get_db_block]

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

# extract the routed wires
read_extracted [stage_file route] $repair_dir/${design}_round0
read_constraints func
lassign [judge round0] setup_ps hold_ps
set slew_pins [sta::max_slew_violation_count]
set drc_nets [violating_nets $build_dir/route/reports/route_drc.rpt]

# repair in ECO rounds until setup, hold and slew are met
# Each round repairs on the extracted wires of the last, places only the new and resized cells,
# and routes only the nets whose pins changed or moved. Nets that repair touches keep no extracted
# wires until the next extraction, so repair aims at margins above the sign-off bar.
set setup_margin_ps 10
set hold_margin_ps 5
# Extracted slew came out up to 15% above the estimate on long nets of 40 to 50 loads, so the
# slew margin is 25%.
set slew_margin_pct 25
set rounds 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set round_lines {}
set saved 0
for {set round 1} {$round <= $rounds && ($setup_ps < 0 || $hold_ps < 0 || $slew_pins > 0 || [llength $drc_nets] > 0)} {incr round} {
  set round_start [clock seconds]
  step [format "round %d: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with violations" \
    $round $setup_ps $hold_ps $slew_pins [llength $drc_nets]]
  set watched [watched_paths 500]
  remove_fillers
  set cells_before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental

  # delay the AXI inputs for the test modes
  # Sign-off times each test mode in a session of its own. There the AXI inputs count from the mean
  # arrival of all core registers, 20 ps ahead of the AXI registers, and they missed hold by 5.5 ps
  # at FF (run 10). This session cannot time a test mode, because the timer keeps port delays that
  # count from a register pin, so their port buffers become delay cells, which add 18 ps at FF and
  # take 50 ps of the 1 ns of setup slack that these inputs have at SS. Write data bits that no
  # register stores drive nothing.
  set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  foreach port [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}] {
    set loads [[[$block findBTerm [get_name $port]] getNet] getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      fail "[get_name $port] does not drive a single port buffer"
    }
    if {[$buffer getMaster] ne $delay_cell} {
      $buffer swapMaster $delay_cell
    }
  }

  # repair slew, capacitance and fanout
  # The margin keeps pins that repair leaves just under the limit clear of it once extracted.
  repair_design -slew_margin $slew_margin_pct -cap_margin 10

  # repair setup, LVT first and SLVT where setup still misses
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
  if {[sta::worst_slack_cmd max] < 1e-12 * $setup_margin_ps} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }

  # repair hold where setup keeps its margin
  # A hold cell may not take setup below twice the setup margin, since a hold cell on the fabric
  # valid of run 11 looked safe on estimated wires and missed setup by 43 ps once routed.
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin [expr {2 * $setup_margin_ps}] -verbose
  set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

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

  # stop where repair changed nothing
  # A detailed route costs 15 to 20 minutes however small the change, so a round without a change
  # puts the fillers back and ends the repair.
  if {[llength $changed_cells] == 0 && $removed_cells == 0 && [llength $changed_nets] == 0} {
    filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
    global_connect
    lappend round_lines "round $round: repair changed nothing, no route"
    step "round $round: repair changed nothing, so the rounds end"
    break
  }
  set destroyed [destroy_wires $changed_nets]
  step "round $round changed or added [llength $changed_cells] cells, removed $removed_cells, destroyed the wires of $destroyed of [llength $changed_nets] changed nets"

  # route what changed
  route_globally round$round -end_incremental $reports repair
  route_changes $reports/route_drc_round$round.rpt
  set drc_nets [violating_nets $reports/route_drc_round$round.rpt]
  set antenna_violations [check_antennas -report_file $reports/antenna_round$round.txt]
  if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations after round $round, see $reports/antenna_round$round.txt"
  }

  # fill the rows again and save before any extraction
  filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
  global_connect
  check_placement -verbose -report_file_name $reports/check_placement_round${round}_filled.txt
  save_stage repair
  set saved 1

  # extract the saved round and judge it
  read_extracted [stage_file repair] $repair_dir/${design}_round$round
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
}
if {!$saved} {
  save_stage repair
}
set handle [open $reports/rounds.txt w]
puts $handle [join $round_lines \n]
close $handle
step [format "repaired: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with violations" \
  $setup_ps $hold_ps $slew_pins [llength $drc_nets]]
save_pictures $repair_dir/pictures layout
