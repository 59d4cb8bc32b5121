# Kerf-EPC clock tree

set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]

# take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own, which clocks them well before the registers
# that they talk to. They are hung on the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$clock_root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins taken off [$clock_root getName]"

# estimate clock wires on M5
# The trunk runs on M6 and M7 and the leaves on the low layers. M5 (19 ohm/um) lies between them,
# where the platform's clock value (51 ohm/um) would make every branch look slow.
set_wire_rc -clock -layer M5

# build the tree from the clk pin with SLVT buffers
# Every stage of the tree sits on the insertion path, and the SLVT buffer is about 15% faster than
# the LVT one at SS. The register tree and the tree behind each clock gate, clk_axi's among them,
# are balanced by the builder. Non-default rules come after the tree, because timing repair stops
# on those that the builder applies (ODB-0445).
set clock_buffer BUFx12_ASAP7_75t_SL
unset_dont_use [get_lib_cells */$clock_buffer]
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -apply_ndr none
step "clock tree built"

# take out the delay that the builder puts ahead of the AXI clock gate
# The builder finds no path to the registers behind a generated clock, so it pads that gate as if
# its branch were empty (16 buffers, about 380 ps at SS). The gate is balanced by hand below.
set axi_gate [sta::sta_to_db_inst [[lindex [get_property [get_clocks clk_axi] sources] 0] instance]]
set axi_clock_pin [$axi_gate findITerm CLK]
set removed 0
while 1 {
  set net [$axi_clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![string match *delaybuf* [[$driver getInst] getName]]} {
    break
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  $axi_clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $axi_clock_pin connect $input_net
  incr removed
}
puts "clock: $removed delay buffers taken out ahead of [$axi_gate getName]"

# list the nets of the tree up to the clock gates
# Each net is followed through clock buffers and inverters only, so the nets behind a gate stay
# out of the list.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# sort the tree's nets into trunk and leaves
# A leaf net reaches sinks, registers or macros. Every other net of the tree drives only clock
# buffers, inverters and gates, and is trunk. The builder's dummy loads are no sinks.
proc is_sink {inst} {
  return [expr {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]}]
}
proc sort_tree_nets {root} {
  set trunk {}
  set leaves {}
  foreach net [tree_nets $root] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_sink [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaves]
}
lassign [sort_tree_nets $clock_root] trunk_nets leaf_nets
puts "clock: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets before the gates"

# count the buffers between the clk pin and a net
proc buffer_depth {net root} {
  set depth 0
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    incr depth
  }
  return $depth
}

# give every register leaf the same number of buffers
# The builder drives some small clusters straight from an H-tree buffer, one stage short of the
# rest, and those registers, fabric ingress among them, came 45 ps ahead of the mean. Each such
# leaf gets a buffer among its registers.
set deepest 0
foreach net $leaf_nets {
  set deepest [expr {max($deepest, [buffer_depth $net $clock_root])}]
}
set padded 0
foreach net $leaf_nets {
  if {[buffer_depth $net $clock_root] >= $deepest} {
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  incr padded
  insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]] \
    -buffer_name clock_leaf_buffer_$padded \
    -net_name clock_leaf_net_$padded
}
puts "clock: $padded short leaves given a buffer, to the $deepest buffers of the others"
lassign [sort_tree_nets $clock_root] trunk_nets leaf_nets

# find the branch nets, which drive the leaf buffers
set branch_nets {}
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set input_net [[[$driver getInst] findITerm A] getNet]
  if {$input_net ne "NULL" && $input_net ni $branch_nets} {
    lappend branch_nets $input_net
  }
}

# hang each SRAM clock pin on a buffer of its own beside the pin
# The buffer takes its clock from the nearest branch net, one stage above the registers, so that
# the SRAM is clocked with them. Hung on a leaf, a far macro put up to 48 um of wire on the leaf,
# came 110 ps after the mean, and slowed that leaf's registers to a slew of 133 ps.
set macro_buffers 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  lassign [instance_box $inst] left bottom right top
  set pin_x [ord::dbu_to_microns $x]
  if {$pin_x < ($left + $right) / 2} {
    set location [list [expr {$left - 2.0}] [ord::dbu_to_microns $y]]
  } else {
    set location [list [expr {$right + 2.0}] [ord::dbu_to_microns $y]]
  }
  set nearest ""
  set nearest_distance 0
  foreach net $branch_nets {
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] pin_found x y
      if {!$pin_found} {
        continue
      }
      set distance [expr {abs([ord::dbu_to_microns $x] - [lindex $location 0]) + abs([ord::dbu_to_microns $y] - [lindex $location 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
  }
  if {!$found || $nearest eq ""} {
    fail "no branch of the register tree for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $nearest
  incr macro_buffers
  insert_buffer -buffer_cell $clock_buffer \
    -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
    -location $location \
    -buffer_name macro_clock_buffer_$macro_buffers \
    -net_name macro_clock_net_$macro_buffers
  puts [format "clock: %s/%s behind macro_clock_buffer_%d at (%.1f, %.1f), on %s %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] $macro_buffers {*}$location [$nearest getName] $nearest_distance]
}

# balance the AXI clock gate against the registers
# Buffers go in ahead of the gate until the AXI registers' mean arrival is within half a buffer
# of the mean over all registers, because every AXI port register must sit within 30 ps of it.
# Late arrivals are compared, since early ones come from the fast corner in this session.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set all_mean [mean_arrival [all_registers -clock_pins]]
set axi_mean [mean_arrival [all_registers -clock clk_axi -clock_pins]]
set gate_location [$axi_gate getLocation]
set padding 0
while {$all_mean - $axi_mean > $axi_balance_ps && $padding < 20} {
  incr padding
  insert_buffer -buffer_cell $clock_buffer \
    -load_pins [get_pins -of_objects [get_cells [$axi_gate getName]] -filter "name == CLK"] \
    -location [list [ord::dbu_to_microns [lindex $gate_location 0]] [ord::dbu_to_microns [lindex $gate_location 1]]] \
    -buffer_name axi_gate_delay_$padding \
    -net_name axi_gate_delay_net_$padding
  estimate_parasitics -placement
  set all_mean [mean_arrival [all_registers -clock_pins]]
  set axi_mean [mean_arrival [all_registers -clock clk_axi -clock_pins]]
}
puts [format "clock: %d buffers ahead of %s, AXI registers at %.1f ps against a mean of %.1f ps" \
  $padding [$axi_gate getName] $axi_mean $all_mean]

# route the trunk on M6 and M7 at double spacing
# The width stays at the minimum, because the kit's rules on M6 and M7 forbid a width that is an
# even multiple of it (M6.W.3, M7.W.3). Double width broke them along the trunk.
# The global router gives the clock layer range only to clock nets without register pins, which
# are the trunk nets here and the roots of the gated trees. Leaves keep the signal layers.
lassign [sort_tree_nets $clock_root] trunk_nets leaf_nets
set trunk_layers {M6 M7}
create_ndr -name clock_trunk \
  -spacing [list M6 *2 M7 *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
puts "clock: [llength $trunk_nets] trunk nets on [join $trunk_layers /] under rule clock_trunk"

# bar the SLVT buffer from repair again
set_dont_use [get_lib_cells */$clock_buffer]
