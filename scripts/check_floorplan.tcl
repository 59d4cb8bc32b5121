# Floorplan and scan check

source flow/lib/flow.tcl
source $block_flow/setup.tcl

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# follow a net through buffers, inverters and lockup latches to scan inputs and scan_out ports
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# collect the facts from the database and the settings
proc collect_facts {file} {
  set block [ord::get_db_block]
  set facts {}
  set stage [file tail [file dirname $::env(FLOORPLAN_DB)]]
  lappend facts [list stage $stage]
  foreach name {signal_layers clock_layers supply_pin_layers} {
    lappend facts [list setting $name {*}[set ::$name]]
  }
  lappend facts [list die {*}[box_microns [$block getDieArea]]]
  lappend facts [list core {*}[box_microns [$block getCoreArea]]]

  # utilization of cells, taps and macros over the core
  set areas [dict create cell 0.0 tap 0.0 macro 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getName] eq $::tap_cell} {
      set kind tap
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
  }
  set area [tcl::mathop::+ {*}[dict values $areas]]
  set core [$block getCoreArea]
  lappend facts [list utilization_pct [format %.1f [expr {100 * $area / ([$core dx] * double([$core dy]))}]]]
  set dbu_per_um2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  dict for {kind kind_area} $areas {
    lappend facts [list ${kind}_area_um2 [format %.1f [expr {$kind_area / $dbu_per_um2}]]]
  }

  # ports and their sides
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge inside
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        }
        set kind port
        if {[$bterm getSigType] in {POWER GROUND}} {
          set kind supply_pin
          set edge -
        }
        lappend facts [list $kind [$bterm getName] $edge [[$box getTechLayer] getName] \
          [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }

  # macros, their keep-outs and the soft blockages
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend facts [list macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [$inst getOrient] {*}[box_microns $box]]
    set keepout clear
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
          [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
        set keepout "row [$row getName]"
        break
      }
    }
    lappend facts [list keepout [string map {\\ {}} [$inst getName]] $keepout]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend facts [list soft_blockage {*}[box_microns [$blockage getBBox]]]
    }
  }

  # scan chains from each scan_in port
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
    } elseif {[regexp {^DFF} $master]} {
      incr plain
    }
  }
  lappend facts [list scan_flops $flops]
  lappend facts [list plain_flops $plain]
  set on_chains [dict create]
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend facts [list chain $index missing]
      continue
    }
    set length 0
    set end open
    set successors [scan_successors [$port getNet]]
    while {[llength $successors] == 1 && ![string match port:* [lindex $successors 0]]} {
      set flop [lindex $successors 0]
      if {[dict exists $on_chains [$flop getName]]} {
        set end "loop at [$flop getName]"
        break
      }
      dict set on_chains [$flop getName] $index
      incr length
      set successors [scan_successors [[$flop findITerm QN] getNet]]
    }
    if {[llength $successors] == 1 && [string match port:* [lindex $successors 0]]} {
      set end [string range [lindex $successors 0] 5 end]
    } elseif {[llength $successors] > 1} {
      set end "fork after $length flops"
    }
    lappend facts [list chain $index $length $end]
  }
  lappend facts [list flops_on_chains [dict size $on_chains]]

  set handle [open $file w]
  foreach fact $facts {
    puts $handle $fact
  }
  close $handle
  puts "check_floorplan: [llength $facts] facts written to $file"
  return $facts
}

proc read_facts {file} {
  set facts {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend facts $line
    }
  }
  close $handle
  puts "check_floorplan: [llength $facts] facts read from $file"
  return $facts
}

# record one check
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "  pass  $name: $detail"
  } else {
    incr ::failed
    puts "  FAIL  $name: $detail"
  }
}

# a check's detail, with the first few problems if any
proc detail {text problems} {
  if {[llength $problems] == 0} {
    return $text
  }
  return "$text; [join [lrange $problems 0 9] {; }]"
}

# facts of one kind
proc facts_of {facts kind} {
  set found {}
  foreach fact $facts {
    if {[lindex $fact 0] eq $kind} {
      lappend found [lrange $fact 1 end]
    }
  }
  return $found
}

proc layer_number {layer} {
  return [string range $layer 1 end]
}

# the macro whose name matches a pattern
proc macro_fact {facts pattern} {
  foreach macro [facts_of $facts macro] {
    if {[string match $pattern [lindex $macro 0]]} {
      return $macro
    }
  }
  return {}
}

# the smallest die_area_um2 goal of a limits file, or nothing
proc die_limit {file} {
  set limit {}
  set figure {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      set figure {}
    }
    regexp {^figure\s*=\s*"([^"]*)"} $line -> figure
    if {$figure eq "die_area_um2" && [regexp {^max\s*=\s*([0-9.]+)} $line -> value]} {
      set limit [expr {$limit eq {} ? $value : min($limit, $value)}]
    }
  }
  close $handle
  return $limit
}

# read the facts from FLOORPLAN_FACTS, or collect them from the database FLOORPLAN_DB
if {[info exists ::env(FLOORPLAN_FACTS)]} {
  set facts [read_facts $::env(FLOORPLAN_FACTS)]
} elseif {[info exists ::env(FLOORPLAN_DB)]} {
  if {![file exists $::env(FLOORPLAN_DB)]} {
    puts "check_floorplan: FAIL no database $::env(FLOORPLAN_DB)"
    exit 1
  }
  read_db $::env(FLOORPLAN_DB)
  set out [file rootname $::env(FLOORPLAN_DB)].facts
  if {[info exists ::env(FLOORPLAN_FACTS_OUT)]} {
    set out $::env(FLOORPLAN_FACTS_OUT)
  }
  set facts [collect_facts $out]
} else {
  puts "check_floorplan: FAIL give FLOORPLAN_DB or FLOORPLAN_FACTS"
  exit 1
}
set stage [lindex [facts_of $facts stage] 0 0]
lassign [lindex [facts_of $facts core] 0] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site 0.054
puts [format "check_floorplan: stage %s, core %.3f x %.3f um" $stage $core_width $core_height]

# outline
# A level sized from a die limit, such as the compact derivative, takes the largest die within it at
# the aspect ratio and has no utilization target. It is held to the limit, and its utilization to
# the netlist's cells and macros over its core.
puts "outline"
set die_limited [info exists die_limits_file]
set utilization [lindex [facts_of $facts utilization_pct] 0 0]
if {!$die_limited} {
  set aspect [expr {$core_height / $core_width}]
  check aspect [expr {abs($aspect - $aspect_ratio) <= 0.02}] [format "height/width %.3f, target %.2f, tall, so the long edges face west and east" $aspect $aspect_ratio]
  if {$stage eq "floorplan"} {
    check utilization [expr {abs($utilization - 100 * $target_utilization) <= 3.0}] \
      [format "%.1f%% of the core, target %.0f%% within 3 points" $utilization [expr {100 * $target_utilization}]]
  }
} else {
  lassign [lindex [facts_of $facts die] 0] die_left die_bottom die_right die_top
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  set die_area [expr {$die_width * $die_height}]

  # hold the die within one 2.16 um height step below the locked limit
  # The floorplan steps the core height by 2.16 um, so a die further below the limit is not the
  # largest that fits, and the derivative's utilization would rise with it.
  set limit {}
  if {[file readable $die_limits_file]} {
    set limit [die_limit $die_limits_file]
  }
  if {$limit eq {}} {
    check die_area 0 "no die_area_um2 limit read from $die_limits_file"
  } else {
    set floor [expr {$limit - 2.16 * $die_width}]
    check die_area [expr {$die_area <= $limit && $die_area >= $floor}] \
      [format "%.3f x %.3f um, %.1f um2, locked limit %.0f um2, floor %.1f um2" $die_width $die_height $die_area $limit $floor]
  }

  set aspect [expr {$die_height / $die_width}]
  check aspect [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die height/width %.3f, target %.2f within 1%%, tall, so the long edges face west and east" $aspect $aspect_ratio]

  # compare the utilization with the netlist's own figure
  # Taps and end caps, which the netlist lacks, take about 0.4 points of the core in either
  # outline. The figure may therefore lie up to 0.6 points above the netlist's, and below it only
  # by rounding.
  if {$stage eq "floorplan"} {
    set cell_area [lindex [facts_of $facts cell_area_um2] 0 0]
    set macro_area [lindex [facts_of $facts macro_area_um2] 0 0]
    set tap_area [lindex [facts_of $facts tap_area_um2] 0 0]
    if {$cell_area eq {} || $macro_area eq {} || $tap_area eq {}} {
      check utilization 0 "$utilization% of the core, but no cell, tap or macro area among the facts"
    } else {
      set netlist_utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
      check utilization [expr {$utilization >= $netlist_utilization - 0.1 && $utilization <= $netlist_utilization + 0.6}] \
        [format "%.1f%% of the core, %.1f%% from the netlist's %.1f um2 of cells and %.1f um2 of macros, taps %.1f um2, within +0.6 points" \
          $utilization $netlist_utilization $cell_area $macro_area $tap_area]
    }
  }
}
if {$stage ne "floorplan"} {
  check utilization [expr {$utilization <= 75.0}] [format "%.1f%% of the core after placement, ceiling 75%%" $utilization]
}

# ports by side
# Each pattern gives the edge and the layers that suit it; the first match binds.
puts "ports"
set port_sides {
  clk         south {M7}
  fab_*       west  {M4 M6}
  host_*      east  {M4 M6}
  lkp_*       north {M5 M7}
  axi_*       south {M5 M7}
  rst_*       south {M5 M7}
  clk_half_en south {M5 M7}
  test_mode   south {M5 M7}
  scan_*      south {M5 M7}
}
set tag_bottom $core_top
foreach macro [facts_of $facts macro] {
  if {[lindex $macro 1] eq "fakeram7_256x32"} {
    set tag_bottom [expr {min($tag_bottom, [lindex $macro 4])}]
  }
}
set buffer_left $core_right
foreach macro [facts_of $facts macro] {
  if {[lindex $macro 1] eq "fakeram7_64x256"} {
    set buffer_left [expr {min($buffer_left, [lindex $macro 3])}]
  }
}
set middle [expr {($core_bottom + $core_top) / 2}]

# narrow the host row to the room between the data-buffer pairs
# A level with a host pin margin spreads its host pins between the pairs, a margin clear of each,
# which in a smaller core is less than A0's span.
if {[info exists host_pin_margin]} {
  set room [expr {$middle - $core_bottom}]
  foreach macro [facts_of $facts macro] {
    lassign $macro name master orientation left bottom right top
    if {$master ne "fakeram7_64x256"} {
      continue
    }
    if {$top <= $middle} {
      set room [expr {min($room, $middle - $top)}]
    } elseif {$bottom >= $middle} {
      set room [expr {min($room, $bottom - $middle)}]
    }
  }
  set host_pin_span [format %.3f [expr {2 * ($room - $host_pin_margin)}]]
}

set misplaced {}
set counts [dict create]
foreach port [facts_of $facts port] {
  lassign $port name edge layer x y
  set rule {}
  foreach {pattern side layers} $port_sides {
    if {[string match $pattern $name]} {
      set rule [list $side $layers]
      break
    }
  }
  if {$rule eq {}} {
    lappend misplaced "$name has no side in the table"
    continue
  }
  lassign $rule side layers
  dict incr counts $side
  if {$edge ne $side} {
    lappend misplaced "$name on the $edge edge, wanted $side"
  } elseif {$layer ni $layers} {
    lappend misplaced "$name on $layer, wanted [join $layers { or }]"
  } elseif {$side eq "west" && $y >= $tag_bottom} {
    lappend misplaced "$name at y $y is not below the tag banks ($tag_bottom)"
  } elseif {$side eq "east" && abs($y - $middle) > $host_pin_span / 2} {
    lappend misplaced "$name at y $y is outside the middle $host_pin_span um of the east edge"
  } elseif {$side eq "south" && $x >= $buffer_left} {
    lappend misplaced "$name at x $x is not west of the south-east data buffer ($buffer_left)"
  } elseif {$name eq "clk" && $x - $core_left > 5.0} {
    lappend misplaced "clk at x $x is not at the south-west corner"
  }
}
check port_sides [expr {[llength $misplaced] == 0}] \
  [detail "[llength [facts_of $facts port]] ports ([join [lmap {side count} $counts {set _ "$count $side"}] {, }])" $misplaced]

# pin order and layer turns
# A die-limited level keeps A0's order of pins along every edge, and the turns of their layers
# within each row, so that the top changes only pin positions.
if {$die_limited} {
  set port_facts [dict create]
  foreach port [facts_of $facts port] {
    dict set port_facts [lindex $port 0] [lrange $port 1 end]
  }
  set names [lsort -dictionary [dict keys $port_facts]]
  set host_data [lsearch -all -inline -glob $names host_tx_data*]
  set half [expr {[llength $host_data] / 2}]
  set pin_rows [list \
    west {M4 M6} [lsearch -all -inline -glob $names fab_rx_*] \
    west {M4 M6} [lsearch -all -inline -glob $names fab_crd_*] \
    east {M4 M6} [concat [lrange $host_data 0 [expr {$half - 1}]] {host_tx_first host_tx_ready host_tx_valid} \
      [lrange $host_data $half end]] \
    north {M5 M7} [lsearch -all -inline -glob $names lkp_*] \
    south {M7} {clk} \
    south {M5 M7} [lsearch -all -inline -regexp $names {^(clk_half_en$|rst_|test_mode$|scan_|axi_)}]]
  set out_of_order {}
  set in_order 0
  set previous [dict create]
  foreach {side layers row} $pin_rows {
    set index 0
    foreach name $row {
      set wanted [lindex $layers [expr {$index % [llength $layers]}]]
      incr index
      if {![dict exists $port_facts $name]} {
        lappend out_of_order "$name has no pin"
        continue
      }
      lassign [dict get $port_facts $name] edge layer x y
      set along [expr {$side in {west east} ? $y : $x}]
      if {$layer ne $wanted} {
        lappend out_of_order "$name on $layer, wanted $wanted in turn"
      } elseif {[dict exists $previous $side] && $along <= [lindex [dict get $previous $side] 1]} {
        lappend out_of_order "$name at $along on the $side edge does not follow [lindex [dict get $previous $side] 0]"
      } else {
        incr in_order
      }
      dict set previous $side [list $name $along]
    }
  }
  set in_rows [concat {*}[lmap {side layers row} $pin_rows {set row}]]
  foreach name $names {
    if {$name ni $in_rows} {
      lappend out_of_order "$name is in no row"
    }
  }
  check pin_order [expr {[llength $out_of_order] == 0 && $in_order == [dict size $port_facts]}] \
    [detail "$in_order of [dict size $port_facts] ports in A0's order along their edges, layers in turn" $out_of_order]
}

# macros as planned
# Positions are held to a site (x) or an M4 pitch (y) of the plan, where snapping to the grid
# takes the rest.
puts "macros"
set slack 0.06
set rules [list \
  {u_tag_table/g_bank?0?.*} fakeram7_256x32 MY west north \
  {u_tag_table/g_bank?1?.*} fakeram7_256x32 MY west - \
  {u_tag_table/g_bank?2?.*} fakeram7_256x32 MY - north \
  {u_tag_table/g_bank?3?.*} fakeram7_256x32 MY - - \
  {u_data_buffer/g_bank?1?.u_ram_high/*} fakeram7_64x256 R0 east north \
  {u_data_buffer/g_bank?1?.u_ram_low/*} fakeram7_64x256 R0 - north \
  {u_data_buffer/g_bank?0?.u_ram_high/*} fakeram7_64x256 R0 east south \
  {u_data_buffer/g_bank?0?.u_ram_low/*} fakeram7_64x256 R0 - south \
  {u_header_queue/u_ram_low/*} fakeregfile_128x64 MY - - \
  {u_header_queue/u_ram_high/*} fakeregfile_128x64 MY - - ]
set macro_errors {}
foreach {pattern master orientation flush_x flush_y} $rules {
  set macro [macro_fact $facts $pattern]
  if {$macro eq {}} {
    lappend macro_errors "no macro matches $pattern"
    continue
  }
  lassign $macro name found_master found_orientation left bottom right top
  if {$found_master ne $master} {
    lappend macro_errors "$name is $found_master, wanted $master"
  }
  if {$found_orientation ne $orientation} {
    lappend macro_errors "$name is $found_orientation, wanted $orientation"
  }
  if {$flush_x eq "west" && $left - $core_left > $slack} {
    lappend macro_errors "$name is not flush with the west edge"
  }
  if {$flush_x eq "east" && $core_right - $right > $slack} {
    lappend macro_errors "$name is not flush with the east edge"
  }
  if {$flush_y eq "north" && $core_top - $top > $slack} {
    lappend macro_errors "$name is not flush with the north edge"
  }
  if {$flush_y eq "south" && $bottom - $core_bottom > $slack} {
    lappend macro_errors "$name is not flush with the south edge"
  }
}
check macro_count [expr {[llength [facts_of $facts macro]] == 10}] "[llength [facts_of $facts macro]] macros, 10 planned"

# tag banks: two columns a channel apart, each of two banks a gap apart
set tag [lmap bank {0 1 2 3} {macro_fact $facts "u_tag_table/g_bank?$bank?.*"}]
if {[llength [lsearch -all -exact $tag {}]] == 0} {
  set tag_gap [expr {[lindex $tag 2 3] - [lindex $tag 0 5]}]
  if {abs($tag_gap - $tag_channel) > $site} {
    lappend macro_errors [format "tag bank columns stand %.3f um apart, wanted %.1f" $tag_gap $tag_channel]
  }
  foreach {upper lower} {0 1 2 3} {
    set stack_gap [expr {[lindex $tag $upper 4] - [lindex $tag $lower 6]}]
    if {abs($stack_gap - $tag_stack_gap) > $slack} {
      lappend macro_errors [format "tag banks %d and %d stand %.3f um apart, wanted %.2f" $upper $lower $stack_gap $tag_stack_gap]
    }
  }
}

# data buffer pairs: the outer half a channel east of the inner one, level with it
foreach bank {0 1} {
  set outer [macro_fact $facts "u_data_buffer/g_bank?$bank?.u_ram_high/*"]
  set inner [macro_fact $facts "u_data_buffer/g_bank?$bank?.u_ram_low/*"]
  if {$outer ne {} && $inner ne {}} {
    set gap [expr {[lindex $outer 3] - [lindex $inner 5]}]
    if {abs($gap - $data_buffer_channel) > $site} {
      lappend macro_errors [format "data buffer bank %d: halves stand %.3f um apart, wanted %.1f" $bank $gap $data_buffer_channel]
    }
    if {abs([lindex $outer 4] - [lindex $inner 4]) > $slack} {
      lappend macro_errors "data buffer bank $bank: halves are not level"
    }
  }
}

# header queue: in the middle third of the core, side by side
set low [macro_fact $facts {u_header_queue/u_ram_low/*}]
set high [macro_fact $facts {u_header_queue/u_ram_high/*}]
if {$low ne {} && $high ne {}} {
  set x [expr {([lindex $low 3] + [lindex $high 5]) / 2}]
  set y [expr {([lindex $low 4] + [lindex $low 6]) / 2}]
  if {abs($x - ($core_left + $core_right) / 2) > $core_width / 6 || abs($y - $middle) > $core_height / 6} {
    lappend macro_errors [format "header queue centered at (%.1f, %.1f), not in the middle third" $x $y]
  }
  if {abs([lindex $low 4] - [lindex $high 4]) > $slack || [lindex $high 3] <= [lindex $low 5]} {
    lappend macro_errors "header queue halves are not side by side"
  }
}
check macro_placement [expr {[llength $macro_errors] == 0}] [detail "orientations, corners, flush edges and channels" $macro_errors]

# keep-outs and channel blockages
puts "keep-outs"
set blocked {}
foreach keepout [facts_of $facts keepout] {
  if {[lindex $keepout 1] ne "clear"} {
    lappend blocked "[lindex $keepout 0]: [lrange $keepout 1 end]"
  }
}
check macro_keepouts [expr {[llength [facts_of $facts keepout]] == 10 && [llength $blocked] == 0}] \
  [detail "no rows within $macro_halo um of [llength [facts_of $facts keepout]] macros" $blocked]
set channels {}
if {[llength [lsearch -all -exact $tag {}]] == 0} {
  lappend channels tag_banks [expr {([lindex $tag 0 5] + [lindex $tag 2 3]) / 2}] [expr {([lindex $tag 1 4] + [lindex $tag 0 6]) / 2}]
}
foreach bank {0 1} {
  set outer [macro_fact $facts "u_data_buffer/g_bank?$bank?.u_ram_high/*"]
  set inner [macro_fact $facts "u_data_buffer/g_bank?$bank?.u_ram_low/*"]
  if {$outer ne {} && $inner ne {}} {
    lappend channels data_buffer_$bank [expr {([lindex $inner 5] + [lindex $outer 3]) / 2}] [expr {([lindex $outer 4] + [lindex $outer 6]) / 2}]
  }
}
if {$low ne {} && $high ne {}} {
  lappend channels header_queue [expr {([lindex $low 5] + [lindex $high 3]) / 2}] [expr {([lindex $low 4] + [lindex $low 6]) / 2}]
}
set open_channels {}
foreach {channel x y} $channels {
  set covered 0
  foreach blockage [facts_of $facts soft_blockage] {
    lassign $blockage x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_channels $channel
  }
}
check channel_blockages [expr {[llength $channels] == 12 && [llength $open_channels] == 0}] \
  [detail "soft blockages over [expr {[llength $channels] / 3}] channels, 4 planned" [lmap channel $open_channels {set _ "$channel open"}]]

# routing and supply layers
puts "layers"
foreach name {signal_layers clock_layers} {
  set layers [lrange [lindex [facts_of $facts setting] [lsearch -index 0 [facts_of $facts setting] $name]] 1 end]
  check $name [expr {[llength $layers] == 2 && [layer_number [lindex $layers 0]] >= 1 && [layer_number [lindex $layers 1]] <= 7}] \
    "[join $layers -], allowed M1-M7"
}
set port_layers [lsort -unique [lmap port [facts_of $facts port] {lindex $port 2}]]
check port_layers [expr {[llength $port_layers] > 0 && [llength [lmap layer $port_layers {if {[layer_number $layer] > 7} {set layer} else continue}]] == 0}] \
  "signal pins on [join $port_layers {, }]"
set supply_layers {}
set supply_nets {}
foreach pin [facts_of $facts supply_pin] {
  lappend supply_nets [lindex $pin 0]
  lappend supply_layers [lindex $pin 2]
}
set supply_layers [lsort -unique $supply_layers]
set supply_nets [lsort -unique $supply_nets]
check supply_pins [expr {$supply_nets eq {VDD VSS} && [llength $supply_layers] > 0 && [llength [lmap layer $supply_layers {if {$layer ni {M8 M9}} {set layer} else continue}]] == 0}] \
  "[llength [facts_of $facts supply_pin]] pins of [join $supply_nets {, }] on [join $supply_layers {, }], allowed M8 and M9"

# scan chains
puts "scan"
set chains [facts_of $facts chain]
set scan_flops [lindex [facts_of $facts scan_flops] 0 0]
set plain_flops [lindex [facts_of $facts plain_flops] 0 0]
set on_chains [lindex [facts_of $facts flops_on_chains] 0 0]
set lengths [lmap chain $chains {lindex $chain 1}]
if {$stage eq "floorplan"} {
  puts "  n/a   scan_chains: no chains at this stage ($scan_flops scan flops, $plain_flops plain flops)"
} else {
  set broken {}
  foreach chain $chains {
    lassign $chain index length end
    if {$end ne "scan_out\[$index\]"} {
      lappend broken "chain $index ends at [lrange $chain 2 end]"
    }
  }
  check chain_count [expr {[llength $chains] == $scan_chains && [llength $broken] == 0}] \
    [detail "[llength $chains] chains, $scan_chains planned, each from scan_in to scan_out" $broken]
  check every_flop_chained [expr {$plain_flops == 0 && $on_chains == $scan_flops && $scan_flops > 0}] \
    "$on_chains of $scan_flops scan flops on chains, $plain_flops flops without scan"
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
  check chain_balance [expr {$spread >= 0 && $spread <= 1}] "lengths [lsort -integer -unique $lengths], at most one apart"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
