# Routed repair stage

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
set_thread_count $threads

# load the routed database
load_stage route
set ::clock_tree_built 1
set_routing_and_cells
set reports [report_dir repair]
set repair_dir $build_dir/repair
set block [ord::get_db_block]

# destroy every routed wire
# A detailed route started on a database that it had routed before left guides that missed the
# pins of 14,700 nets and stopped on a broken net, so each round routes the whole block again.
proc destroy_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  step "destroyed the wires of $count nets"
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

# judge the extracted wires
proc judge {label} {
  report_timing $::reports $label
  return [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# extract the routed wires
extract_corners $repair_dir/${design}_round0
read_constraints func
lassign [judge round0] setup_ps hold_ps
set drc_nets [violating_nets $build_dir/route/reports/route_drc.rpt]

# repair in rounds until setup, hold and slew are met and the router leaves no violation
# Each round repairs on the extracted wires of the last, then routes again. Nets that repair
# touches keep no extracted wires until the next extraction, so repair aims at margins above the
# sign-off bar.
set setup_margin_ps 10
set hold_margin_ps 5
set rounds 2
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slew_pins [sta::max_slew_violation_count]
for {set round 1} {$round <= $rounds && ($setup_ps < 0 || $hold_ps < 0 || $slew_pins > 0 || [llength $drc_nets] > 0)} {incr round} {
  step [format "round %d: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with violations" \
    $round $setup_ps $hold_ps $slew_pins [llength $drc_nets]]
  remove_fillers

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
    $buffer swapMaster $delay_cell
  }

  # repair slew, capacitance and fanout
  repair_design

  # repair setup, LVT first and SLVT where setup still misses
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
  if {[sta::worst_slack_cmd max] < 1e-12 * $setup_margin_ps} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }

  # repair hold
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

  # place the new cells and route the block again
  detailed_placement -max_displacement $detail_displacement
  check_placement -verbose -report_file_name $reports/check_placement_round$round.txt
  destroy_wires
  set_trunk_layers
  route_globally round$round [list -congestion_iterations 30] $reports repair
  route_in_detail $reports/route_drc_round$round.rpt
  set drc_nets [violating_nets $reports/route_drc_round$round.rpt]
  set antenna_violations [check_antennas -report_file $reports/antenna_round$round.txt]
  if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations after round $round, see $reports/antenna_round$round.txt"
  }

  # fill the rows again
  filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
  global_connect
  check_placement -verbose -report_file_name $reports/check_placement_round${round}_filled.txt

  # extract again and judge the round
  extract_corners $repair_dir/${design}_round$round
  lassign [judge round$round] setup_ps hold_ps
  set slew_pins [sta::max_slew_violation_count]
  report_cells $reports
}
step [format "repaired: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d nets with violations" \
  $setup_ps $hold_ps $slew_pins [llength $drc_nets]]

# save
save_stage repair
save_pictures $repair_dir/pictures layout
