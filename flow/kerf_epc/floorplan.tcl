# Kerf-EPC floorplan

# measure cells and macros
set block [ord::get_db_block]
lassign [cell_and_macro_area] cell_area macro_area

# size the core for the target utilization at 1.6:1
# The east edge must also hold the host pins between the two data-buffer pairs, which sets a
# floor on the height. Width is rounded to 0.432 um (8 sites, 9 M4 pitches) and height to
# 2.16 um (8 rows, 45 M4 pitches), so that rows, tracks and macros share one grid.
set buffer_height 46.8
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height_for_area [expr {sqrt($core_area * $aspect_ratio)}]
set height_for_pins [expr {$host_pin_span + 2 * ($buffer_height + $macro_halo)}]
set core_height [expr {max($height_for_area, $height_for_pins)}]
set core_width [expr {round($core_height / $aspect_ratio / 0.432) * 0.432}]
set core_height [expr {round($core_width * $aspect_ratio / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 = %.1f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: / %.2f utilization = %.1f um2, height %.2f um at %.1f:1" \
  $target_utilization $core_area $height_for_area $aspect_ratio]
puts [format "floorplan: east edge needs %.1f + 2 x (%.1f + %.1f) = %.2f um" \
  $host_pin_span $buffer_height $macro_halo $height_for_pins]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, aspect %.3f, utilization %.1f%%)" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um with a %.2f um margin for the pins" $die_width $die_height $die_margin]

# lay out macros, pins, rows and grid in the core
source flow/lib/block_layout.tcl
