# B1 counter clear ECO

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/settings.tcl
set_thread_count $threads

# read the last B0 round
set start_db $::env(B1_START)
set eco_dir $build_dir/eco
set reports [report_dir eco]
read_libraries
read_db $start_db
set_parasitics
set ::clock_tree_built 1
set_routing_and_cells
set_trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]
step "B1 from $start_db"

# take the fill out and start incremental routing ahead of any edit
remove_fillers
global_route -start_incremental

# object lookups that fail on a miss
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# the net behind an input port's buffer
proc port_net {port} {
  set loads [[[$::block findBTerm $port] getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    fail "$port does not drive a single port buffer"
  }
  return [pin_net $buffer Y]
}

# add a cell and its output net
# Every new cell and net is listed, so that placement, routing and the change list find them. A
# gate's output net takes the gate's name and the gate the name with _cell, because a Verilog
# netlist cannot hold a cell and a net of one name.
set new_cells {}
set new_nets {}
set rewired_nets {}
proc add_cell {master name pins {output ""} {net_name ""}} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  set inst_name $name
  if {$output ne "" && $net_name eq ""} {
    set net_name $name
    set inst_name ${name}_cell
  }
  set inst [odb::dbInst_create $::block $cell_master u_control_registers/$inst_name]
  if {$inst eq "NULL"} {
    fail "could not create u_control_registers/$inst_name"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  if {$output eq ""} {
    return $inst
  }
  set net [odb::dbNet_create $::block u_control_registers/$net_name]
  [$inst findITerm $output] connect $net
  lappend ::new_nets $net
  return $net
}

# take a pin off its net and put it on another
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::rewired_nets $old
  }
  $iterm disconnect
  $iterm connect $net
}

# the signals that the change reads
# The core reset is taken from the buffered copy of the synchronizer's output that serves the
# most counter logic. The AXI inputs are read behind their port buffers.
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [port_net "axi_awaddr\[$bit\]"]
}
set write_address_valid [port_net axi_awvalid]
set write_data_valid [port_net axi_wvalid]
set write_ready_n [pin_net [find_inst {u_control_registers/write_ready$_SDFF_PN0_}] QN]
set axi_reset_n [find_net rst_axi_sync_n]

set core_reset_n NULL
set most 0
set todo [list [find_net rst_core_gate_n]]
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_control_registers/* [$inst getName]]} {
      incr count
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend todo [pin_net $inst Y]
    }
  }
  if {$count > $most} {
    set most $count
    set core_reset_n $net
  }
}
if {$core_reset_n eq "NULL"} {
  fail "no copy of the core reset reaches the control registers"
}
step "core reset from [$core_reset_n getName] ($most counter loads), AXI reset from [$axi_reset_n getName]"

# decode a write to a counter address
# Counters sit at 0x020 to 0x030, so address bits 11 to 6 and 1 to 0 are 0 and bit 5 is 1.
set high_zero_a [add_cell NOR3x1_ASAP7_75t_L b1_high_zero_a [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 9]] Y]
set high_zero_b [add_cell NOR3x1_ASAP7_75t_L b1_high_zero_b [list A [lindex $address 8] B [lindex $address 7] C [lindex $address 6]] Y]
set low_zero [add_cell NOR2x1_ASAP7_75t_L b1_low_zero [list A [lindex $address 1] B [lindex $address 0]] Y]
set write_ready [add_cell INVx1_ASAP7_75t_L b1_write_ready [list A $write_ready_n] Y]
set write_fire [add_cell AND5x1_ASAP7_75t_L b1_write_fire [list A $write_address_valid B $write_data_valid C $write_ready D $axi_reset_n E [lindex $address 5]] Y]
set counter_write [add_cell AND4x2_ASAP7_75t_L b1_counter_write [list A $write_fire B $high_zero_a C $high_zero_b D $low_zero] Y]
set address_n {}
foreach bit {2 3 4} {
  lappend address_n [add_cell INVx1_ASAP7_75t_L b1_address_n_$bit [list A [lindex $address $bit]] Y]
}

# add the request flops on the AXI leaf of response_valid
# write_ready ends chain 0, so the requests go in ahead of it, after response_valid.
set axi_flop [find_inst {u_control_registers/response_valid$_SDFFE_PN0P_}]
set axi_leaf [pin_net $axi_flop CLK]
set axi_enable [pin_net $axi_flop SE]
set request_n {}
set request_flops {}
for {set index 0} {$index < 5} {incr index} {
  set select {}
  foreach bit {2 3 4} position {0 1 2} {
    if {($index >> $position) & 1} {
      lappend select [lindex $address $bit]
    } else {
      lappend select [lindex $address_n $position]
    }
  }
  set request_d [add_cell AND4x1_ASAP7_75t_L b1_request_d_$index [list A $counter_write B [lindex $select 0] C [lindex $select 1] D [lindex $select 2]] Y]
  set flop [add_cell SDFHx1_ASAP7_75t_L "clear_request\\\[$index\\\]\$_SDFF_PN0_" [list CLK $axi_leaf D $request_d SE $axi_enable] QN b1_request_n_$index]
  lappend request_n $flop
  lappend request_flops [lindex $new_cells end]
}

# add the taken flag on the core leaf of the first counter flop
set core_flop [find_inst {u_control_registers/no_credit_count\[0\]$_SDFF_PN0_}]
set core_leaf [pin_net $core_flop CLK]
set core_enable [pin_net $core_flop SE]
set requests_idle [add_cell AND5x1_ASAP7_75t_L b1_requests_idle [list A [lindex $request_n 0] B [lindex $request_n 1] C [lindex $request_n 2] D [lindex $request_n 3] E [lindex $request_n 4]] Y]
set request_any [add_cell INVx1_ASAP7_75t_L b1_request_any [list A $requests_idle] Y]
set taken_d [add_cell AND2x2_ASAP7_75t_L b1_taken_d [list A $request_any B $core_reset_n] Y]
set taken_n [add_cell SDFHx1_ASAP7_75t_L {clear_taken$_SDFF_PN0_} [list CLK $core_leaf D $taken_d SE $core_enable] QN b1_taken_n]
set taken_flop [lindex $new_cells end]

# stitch the new flops into the chains of their neighbours
# Each group takes the place of its neighbour's scan successor, and the successor takes the last
# new flop's output, so every chain keeps its order and grows by the group.
# the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set todo [list $net]
  set inputs {}
  set ports {}
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend todo [pin_net $inst Y]
      }
    }
  }
  return [list $inputs $ports]
}

proc scan_successor {net} {
  set found [lindex [scan_loads $net] 0]
  if {[llength $found] != 1} {
    fail "[$net getName] feeds [llength $found] scan inputs, not one"
  }
  return [lindex $found 0]
}

proc insert_in_chain {neighbour flops} {
  set successor [scan_successor [pin_net $neighbour QN]]
  set successor_net [$successor getNet]
  set previous $successor_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [pin_net $flop QN]
  }
  lappend ::rewired_nets $successor_net
  $successor disconnect
  $successor connect $previous
  step "chained [llength $flops] flops after [$neighbour getName], before [[$successor getInst] getName]"
}

# report the load on each leaf that gains a sink
foreach leaf [list $axi_leaf $core_leaf] {
  set sinks [llength [lmap iterm [$leaf getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
  step "leaf [$leaf getName] now has $sinks sinks"
}

insert_in_chain $axi_flop $request_flops
insert_in_chain $core_flop [list $taken_flop]

# gate each counter's next state with its clear
# With the core reset high and a clear taken, a counter takes this cycle's step, zero-extended,
# and otherwise its old next state, which already holds the reset.
set taken_blocked [add_cell NAND2x1_ASAP7_75t_L b1_taken_blocked [list A $taken_n B $core_reset_n] Y]
set counters {
  no_credit count_no_credit 2
  orphan count_orphan 3
  lookup_error count_lookup_error 1
  format count_format 4
  discard count_discard 1
}
set index 0
foreach {counter step_name width} $counters {
  set clear [add_cell NOR2x1_ASAP7_75t_L b1_clear_$counter [list A [lindex $request_n $index] B $taken_blocked] Y]
  set keep [add_cell OR2x4_ASAP7_75t_L b1_keep_$counter [list A [lindex $request_n $index] B $taken_blocked] Y]
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [find_inst "u_control_registers/${counter}_count\\\[$bit\\\]\$_SDFF_PN0_"]
    set old_next [pin_net $flop D]
    if {$bit < $width} {
      set step_net [find_net [expr {$width == 1 ? $step_name : "$step_name\\\[$bit\\\]"}]]
      set next [add_cell AO22x1_ASAP7_75t_L b1_next_${counter}_$bit [list A1 $clear A2 $step_net B1 $keep B2 $old_next] Y]
    } else {
      set next [add_cell AND2x2_ASAP7_75t_L b1_next_${counter}_$bit [list A $keep B $old_next] Y]
    }
    move_pin $flop D $next
  }
  incr index
}
step "added [llength $new_cells] cells and [llength $new_nets] nets, rewired [llength [lsort -unique $rewired_nets]] nets"

# place the new cells beside what they connect to
# Each new cell starts at the mean place of the cells on its nets and moves there again a few
# times, so that chains of new cells settle between their old ends. Clock, reset and scan enable
# nets have loads all over the block and do not pull.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set anchor [cell_center $core_flop]
foreach inst $new_cells {
  $inst setLocation {*}$anchor
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [cell_center $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# legalize only the new cells
# Every old cell is locked, and fill goes back after routing.
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $detail_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/check_placement.txt
step "legalized [llength $new_cells] new cells with [llength $held] cells locked"

# write the change list
set changed_nets [lsort -unique [concat $new_nets $rewired_nets]]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
set handle [open $eco_dir/changes.txt w]
puts $handle "# kind name master x_um y_um (this file is written by eco/b1/eco.tcl)"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set net_lines {}
foreach net $changed_nets {
  set kind [expr {[lsearch -exact $new_nets $net] >= 0 ? "new_net" : "rewired_net"}]
  lappend net_lines [list $kind [$net getName] [llength [$net getITerms]] pins]
}
foreach line [lsort -index 1 $net_lines] {
  puts $handle [join $line " "]
}
close $handle
step "wrote $eco_dir/changes.txt: [llength $new_cells] cells, [llength $changed_nets] nets"

# trace every chain from its scan input and write the stitching record
# The record gives the scan shift simulation each chain's new length.
set handle [open $reports/scan_chains.txt w]
puts $handle "# chain position instance (this file is written by eco/b1/eco.tcl from the B1 database)"
puts $handle "# scan_in\[chain\] feeds position 0, and the last QN feeds scan_out\[chain\] through a buffer"
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    lassign [scan_loads $net] found ports
    if {"scan_out\[$chain\]" in $ports} {
      break
    }
    if {[llength $found] != 1} {
      fail "chain $chain has [llength $found] scan inputs after position $position, not one"
    }
    set next [[lindex $found 0] getInst]
    puts $handle "$chain $position [$next getName]"
    incr position
    set net [pin_net $next QN]
  }
  lappend lengths $position
}
close $handle
step "chain lengths [join $lengths { }]"

# route the changed nets
set destroyed 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
step "destroyed the wires of $destroyed of [llength $changed_nets] changed nets"
route_globally eco -end_incremental $reports eco

# route in detail, and again where the router finds a pin without access
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch. That net's wires are destroyed too and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {route_in_detail $reports/route_drc.rpt} message]} {
    break
  }
  set names [lsort -unique [lmap {-> name} [regexp -all -inline {[Nn]et:? (\S+)} $message] {set name}]]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || [llength $names] == 0} {
    fail "detailed route stopped: $message"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  step "detailed route stopped on pins without access ([join $names {, }]), routing again"
}
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
step "detailed route left $violations violations"
set antenna_violations [check_antennas -report_file $reports/antenna.txt]
if {$antenna_violations > 0} {
  fail "$antenna_violations antenna violations, see $reports/antenna.txt"
}

# fill the rows again and save before any extraction
filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose -report_file_name $reports/check_placement_filled.txt
file mkdir $build_dir/vt_swap
write_db $build_dir/vt_swap/$design.odb
step "saved $build_dir/vt_swap/$design.odb for the finish stage"
