# Routed repair stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
source flow/lib/rounds.tcl
set_thread_count $threads

# load the routed database
load_stage route
set ::clock_tree_built 1
set_routing_and_cells
set_trunk_layers
set reports [report_dir repair]
set repair_dir $build_dir/repair
set block [ord::get_db_block]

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

# the AXI input port buffers, and those that are not delay cells yet
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
proc axi_input_buffers {} {
  set buffers {}
  foreach port [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}] {
    set loads [[[$::block findBTerm [get_name $port]] getNet] getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      fail "[get_name $port] does not drive a single port buffer"
    }
    lappend buffers $buffer
  }
  return $buffers
}

proc plain_axi_buffers {} {
  return [lmap buffer [axi_input_buffers] {
    if {[$buffer getMaster] eq $::delay_cell} continue
    set buffer
  }]
}

# the edits of a round
# Sign-off times each test mode in a session of its own. There the AXI inputs count from the mean
# arrival of all core registers, 20 ps ahead of the AXI registers, and they missed hold by 5.5 ps
# at FF (run 10). This session cannot time a test mode, because the timer keeps port delays that
# count from a register pin, so their port buffers become delay cells, which add 18 ps at FF and
# take 50 ps of the 1 ns of setup slack that these inputs have at SS. Write data bits that no
# register stores drive nothing. A layout that meets every bar at round 0 still gets one round,
# which makes this swap alone.
set repair_edits {
  # delay the AXI inputs for the test modes
  foreach buffer [plain_axi_buffers] {
    $buffer swapMaster $delay_cell
  }

  if {$setup_ps < 0 || $hold_ps < 0 || $slew_pins > 0 || [llength $drc_nets] > 0} {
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
  }
}

for {set round 1} {$round <= $rounds && ($setup_ps < 0 || $hold_ps < 0 || $slew_pins > 0 || [llength $drc_nets] > 0
    || [llength [plain_axi_buffers]] > 0)} {incr round} {
  if {![eco_round repair $round $repair_edits]} {
    break
  }
}
if {[llength [plain_axi_buffers]] > 0} {
  fail "[llength [plain_axi_buffers]] AXI input port buffers are not delay cells"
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
