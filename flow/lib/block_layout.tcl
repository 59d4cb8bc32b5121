# Block layout in a sized core

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]

# place the tag table banks in the north-west corner
# Two columns of two banks, mirrored so that their pins face east. The west column's pins face
# the channel between the columns. Each bank's lowest pin lies 0.048 um above its edge, nearer
# than the 0.072 um that M4 keeps from a wide shape, so stacked banks stand a gap apart. Abutted,
# the router left a spacing violation at that pin of each upper bank.
set bank_width 8.36
set bank_height 42.0
set tag_columns [list $core_left [expr {$core_left + $bank_width + $tag_channel}]]
set tag_rows [list [expr {$core_top - $bank_height}] [expr {$core_top - 2 * $bank_height - $tag_stack_gap}]]
foreach bank {0 1 2 3} {
  set inst [find_macro fakeram7_256x32 u_tag_table/g_bank?$bank?.*]
  place_macro_on_grid $inst [lindex $tag_columns [expr {$bank / 2}]] [lindex $tag_rows [expr {$bank % 2}]] MY
}
set tag_right [lindex [instance_box $inst] 2]
set tag_bottom [lindex [instance_box $inst] 1]

# place the data buffer pairs toward the east edge
# Bank 1 sits along the north edge and bank 0 along the south edge. In each pair the high half is
# flush with the east edge and the low half stands a channel further west, so that its pins face
# the core. Both are R0.
set buffer_width 33.25
set outer_left [expr {$core_right - $buffer_width}]
set inner_left [expr {$outer_left - $data_buffer_channel - $buffer_width}]
foreach {bank y} [list 1 [expr {$core_top - $buffer_height}] 0 $core_bottom] {
  place_macro_on_grid [find_macro fakeram7_64x256 u_data_buffer/g_bank?$bank?.u_ram_high/*] $outer_left $y R0
  set inst [find_macro fakeram7_64x256 u_data_buffer/g_bank?$bank?.u_ram_low/*]
  place_macro_on_grid $inst $inner_left $y R0
}
set buffer_left [lindex [instance_box $inst] 0]
set outer_left [lindex [instance_box [find_macro fakeram7_64x256 u_data_buffer/g_bank?0?.u_ram_high/*]] 0]
set inner_right [lindex [instance_box $inst] 2]

# place the header queue in the center
# Both halves are mirrored so that their pins face the packer to the east, with a channel between
# them for the pins of the western half.
set queue_width 8.36
set queue_height 33.6
set queue_left [expr {($core_left + $core_right) / 2 - $queue_width - $header_queue_channel / 2}]
set queue_bottom [expr {($core_bottom + $core_top - $queue_height) / 2}]
place_macro_on_grid [find_macro fakeregfile_128x64 u_header_queue/u_ram_low/*] $queue_left $queue_bottom MY
set inst [find_macro fakeregfile_128x64 u_header_queue/u_ram_high/*]
place_macro_on_grid $inst [expr {$queue_left + $queue_width + $header_queue_channel}] $queue_bottom MY
set queue_box [instance_box $inst]

# place the fabric pins on the west edge below the tag banks
# The credit pins take the top of the row, next to the allocator and the lookup port that drive the
# credit state. At the bottom of the row they pulled the credit logic into the south-west corner.
set west_top [expr {$tag_bottom - $macro_halo}]
set credit_bottom [expr {$west_top - $credit_pin_span}]
place_pin_row [ports_matching {fab_rx_*}] west [expr {$core_bottom + 1.0}] $credit_bottom {M4 M6}
place_pin_row [ports_matching {fab_crd_*}] west $credit_bottom $west_top {M4 M6}

# place the host pins on the middle of the east edge
# The handshake pins go in the middle of the row, between the two halves of the data. At the north
# end of the row, host_tx_ready was 174 um from the packer state that it steers.
set middle [expr {($core_bottom + $core_top) / 2}]
set host_data [ports_matching {host_tx_data*}]
set half [expr {[llength $host_data] / 2}]
set host_pins [concat [lrange $host_data 0 [expr {$half - 1}]] [ports_matching {host_tx_first host_tx_ready host_tx_valid}] \
  [lrange $host_data $half end]]
place_pin_row $host_pins east [expr {$middle - $host_pin_span / 2}] [expr {$middle + $host_pin_span / 2}] {M4 M6}

# place the lookup pins on the north edge between the tag banks and the data buffer
place_pin_row [ports_matching {lkp_*}] north [expr {$tag_right + $macro_halo}] [expr {$buffer_left - $macro_halo}] {M5 M7}

# place the clock at the south-west corner and the rest on the south edge
place_pin_row {clk} south $core_left [expr {$core_left + 1.0}] {M7}
place_pin_row [ports_matching {clk_half_en rst_* test_mode scan_* axi_*}] south \
  [expr {$core_left + $south_pin_start}] [expr {$buffer_left - $macro_halo}] {M5 M7}

# block the channels for the global placer
add_soft_blockage tag_channel [expr {$core_left + $bank_width}] $tag_bottom \
  [lindex $tag_columns 1] $core_top
foreach {name y} [list data_buffer_1 [expr {$core_top - $buffer_height}] data_buffer_0 $core_bottom] {
  add_soft_blockage $name $inner_right $y $outer_left [expr {$y + $buffer_height}]
}
add_soft_blockage header_queue_channel [expr {[lindex $queue_box 0] - $header_queue_channel}] \
  [lindex $queue_box 1] [lindex $queue_box 0] [lindex $queue_box 3]

# insert taps and end caps, cutting rows around the macros
# The halos leave a 1 um strip of rows in each 5 um channel, which would hold little besides its end
# caps, so row pieces under min_row_width are removed and those channels carry only wires.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# fix the core reset synchronizer east of the header queue
# Its output gates the handshake outputs on the east, north and west edges within the cycle. Beside
# its reset pin in the south-west it was 215 to 270 um from the host and lookup pins.
set sync_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset/u_core_reset/* [string map {\\ {}} [$inst getName]]]} {
    lappend sync_cells $inst
  }
}
if {[llength $sync_cells] == 0} {
  fail "no cells of the core reset synchronizer"
}
set scan_flop_width [ord::dbu_to_microns [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]]
place_cells_in_row $sync_cells [expr {[lindex $queue_box 2] + $macro_halo + 1.0}] $middle $scan_flop_width

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid
# M1 and M2 follow the rows; sparse M5 and M6 straps carry the current up to the M7 to M9 straps,
# whose M9 pieces are the block's supply pins. The M6-M7 and M8-M9 vias get a wider cut pitch,
# because the default arrays break the via spacing rules there. With M7 to M9 at a 21.6 um pitch,
# no M7 strap crossed the high header queue half, and its supply dropped 4.3%; at 10.8 um every
# macro has one within its width or beside it.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 6.0
foreach strap $extra_straps {
  add_pdn_stripe -grid core {*}$strap
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the macros' M4 supply pins to M5 straps over them
# The tag banks and the register files are only 8.36 um wide, so their straps are denser than
# the core's.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
