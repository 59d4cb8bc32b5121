# Floorplan procedures

# block ports whose names match any of the patterns, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# spread ports evenly along one edge from one coordinate to another (microns along the edge)
# Layers take turns, and each pin is snapped to a track of its own layer.
proc place_pin_row {ports edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set spacing [expr {($to - $from) / double($count)}]
  set used [dict create]
  set index 0
  suppress_message PPL 70
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set wanted [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $spacing}]]
    set track [expr {round(double($wanted - $origin) / $pitch)}]
    set position [expr {$origin + $track * $pitch}]
    if {[dict exists $used $layer_name,$track]} {
      fail "pin $port would share track $track of $layer_name with [dict get $used $layer_name,$track]"
    }
    dict set used $layer_name,$track $port

    set width [ord::dbu_to_microns [$layer getWidth]]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    set along [ord::dbu_to_microns $position]
    switch $edge {
      west {set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list $length $width]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list $length $width]}
      south {set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width $length]}
      north {set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width $length]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  unsuppress_message PPL 70
  puts [format "pins: %4d on the %s edge, %.2f to %.2f um, %s, %.3f um apart" \
    $count $edge $from $to [join $layers /] $spacing]
}

# the one instance of a master whose hierarchical name matches a pattern
# Names are matched without the escapes that the database adds to brackets and dividers.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# place a macro with its lower-left corner at or just below and left of (x, y)
# x is snapped to the site grid and y to the M4 pitch from the core origin, which lies on both, so
# that the macros' M4 pins sit on tracks.
proc place_macro_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set m4_origin [lindex $m4_tracks 0]
  set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  set x_dbu [expr {[$core xMin] + (($x_dbu - [$core xMin]) / $site_width) * $site_width}]
  set y_dbu [expr {[$core yMin] + (($y_dbu - [$core yMin]) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [ord::dbu_to_microns $x_dbu] [ord::dbu_to_microns $y_dbu]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-40s %-20s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# keep the global placer out of a channel while repair may still use it
proc add_soft_blockage {name x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
  puts [format "blockage: soft, %s, (%.2f, %.2f) to (%.2f, %.2f)" $name $x1 $y1 $x2 $y2]
}

# lower-left and upper-right of an instance in microns
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# fix cells side by side in the row that holds (x, y), from x eastward, clear of cells already there
# Each cell gets at least room_um of the row, so that a flop can later be swapped for its wider
# scan flop under the same origin.
proc place_cells_in_row {insts x y room_um} {
  set block [ord::get_db_block]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  set target_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_dbu && $x_dbu < [$box xMax] && [$box yMin] <= $y_dbu && $y_dbu < [$box yMax]} {
      set target_row $row
    }
  }
  if {$target_row eq ""} {
    fail [format "no row at (%.2f, %.2f)" $x $y]
  }
  set row_box [$target_row getBBox]
  set site_width [[$target_row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set room [ord::microns_to_dbu $room_um]
  set position [expr {[$row_box xMin] + (($x_dbu - [$row_box xMin]) / $site_width) * $site_width}]
  foreach inst $insts {
    set width [expr {max([[$inst getMaster] getWidth], $room)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span left right
        if {$position < $right && $left < $position + $width} {
          set position [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    if {$position + $width > [$row_box xMax]} {
      fail "no room for [$inst getName] in row [$target_row getName]"
    }
    $inst setOrient [$target_row getOrient]
    $inst setLocation $position [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "cell: %-44s fixed at (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $position] [ord::dbu_to_microns [$row_box yMin]]]
    lappend taken [list $position [expr {$position + $width}]]
    set position [expr {$position + $width + $site_width}]
  }
}

# standard-cell and macro area of the netlist in um2
proc cell_and_macro_area {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}
