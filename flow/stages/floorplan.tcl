# Floorplan stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# read the netlist
read_technology
read_libraries
if {![file exists $netlist]} {
  fail "no netlist: $netlist"
}
read_verilog $netlist
link_design $design
set_parasitics
read_constraints_checked func
step "read $netlist"

# lay out the block
source $block_flow/floorplan.tcl
step "floorplan built"

# check macros and supplies
check_constraints [report_dir floorplan]/check_setup.txt
check_macros
check_supplies
report_floorplan [report_dir floorplan]

save_stage floorplan
save_pictures $build_dir/floorplan/pictures floorplan
