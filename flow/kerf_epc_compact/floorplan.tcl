# Kerf-EPC compact floorplan

# measure cells and macros
set block [ord::get_db_block]
lassign [cell_and_macro_area] cell_area macro_area

# read the die limit
set handle [open $die_limits_file]
set limits [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> die_limit]} {
  fail "no die_area_um2 limit in $die_limits_file"
}

# size the largest core whose die stays within the limit at 1.6:1
# Width steps by 0.432 um and height by 2.16 um, the grids of A0's core, and the die adds the
# pin margin on each side. Of the sizes within 1% of the aspect ratio, the largest die is taken.
set best_area 0.0
for {set columns 250} {$columns <= 350} {incr columns} {
  set width [expr {$columns * 0.432}]
  set rows [expr {int((($die_limit / ($width + 2 * $die_margin)) - 2 * $die_margin) / 2.16)}]
  set height [expr {$rows * 2.16}]
  set area [expr {($width + 2 * $die_margin) * ($height + 2 * $die_margin)}]
  set aspect [expr {($height + 2 * $die_margin) / ($width + 2 * $die_margin)}]
  if {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio && $area <= $die_limit && $area > $best_area} {
    set best_area $area
    set core_width $width
    set core_height $height
  }
}
if {$best_area == 0.0} {
  fail "no core fits a die of $die_limit um2 at $aspect_ratio:1"
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: die limit %.0f um2 at %.1f:1" $die_limit $aspect_ratio]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2, %.1f%% of the limit, aspect %.3f)" \
  $die_width $die_height $best_area [expr {100 * $best_area / $die_limit}] [expr {$die_height / $die_width}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), %.1f um2 outside the macros" \
  $core_width $core_height [expr {$core_width * $core_height}] $free_area]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2, utilization %.1f%%, cells on %.1f%% of the area outside the macros" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $cell_area / $free_area}]]

# fit the host pins between the data-buffer pairs
set buffer_height 46.8
set host_pin_span [expr {$core_height - 2 * ($buffer_height + $host_pin_margin)}]
puts [format "floorplan: host pins over %.2f um of the east edge" $host_pin_span]

# add M5 straps over the west and east bands
# Each band strap sits midway between two of the core's M5 straps, whose first lies 0.3 um from
# the core's west edge.
set strap_pitch 10.8
set band_straps [expr {int($extra_strap_band * $core_width / $strap_pitch)}]
set east_first [expr {int(ceil((1.0 - $extra_strap_band) * $core_width / $strap_pitch))}]
set east_straps [expr {int(($core_width - 0.3 - $strap_pitch / 2) / $strap_pitch) - $east_first + 1}]
set extra_straps [list \
  [list -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [expr {0.3 + $strap_pitch / 2}] \
    -number_of_straps $band_straps] \
  [list -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {0.3 + $strap_pitch / 2 + $east_first * $strap_pitch}] -number_of_straps $east_straps]]
puts [format "floorplan: %d extra M5 straps in the west band and %d in the east band" $band_straps $east_straps]

# lay out macros, pins, rows and grid in the core
source flow/lib/block_layout.tcl
