# Clock tree stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the placement
load_stage place
read_constraints func
set_routing_and_cells
set reports [report_dir cts]

# build the tree
source $block_flow/clock.tcl

# propagate the clocks and move the port budgets to the mean arrival
# The SDC is read again after the tree, so that its reference pins follow the built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
report_clock_skew -scenes slow > $reports/skew_before_repair.txt
report_clock_latency -scenes slow > $reports/latency_before_repair.txt
report_timing $reports before_repair

# legalize the tree
detailed_placement -max_displacement $detail_displacement
estimate_parasitics -placement

# repair slew, capacitance and fanout with the test controls free
# Functional timing holds scan_en and test_mode constant, so only this mode sees their nets.
unset_case_analysis [get_ports {test_mode scan_en}]
read_constraints flow
repair_design
step "design repaired"

# bound the setup repair
# REPAIR_TNS_PCT and REPAIR_MAX_ITERATIONS bound how much repair does, for trial runs on
# placements that are far from closing.
set setup_options [list -repair_tns 100]
if {[info exists ::env(REPAIR_TNS_PCT)]} {
  set setup_options [list -repair_tns $::env(REPAIR_TNS_PCT)]
}
if {[info exists ::env(REPAIR_MAX_ITERATIONS)]} {
  lappend setup_options -max_iterations $::env(REPAIR_MAX_ITERATIONS)
}

# repair setup in functional timing, with LVT first and then SLVT where setup still misses
# The plan keeps SLVT at or below 20% of the cells in A0, so that B0 has room under the 32% cap.
# The flow mode would add scan-enable and reset-bypass paths at the functional period, which
# the test modes time at 10 ns.
read_constraints func
repair_timing -setup {*}$setup_options -verbose
step "setup repaired with LVT"
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
  repair_timing -setup {*}$setup_options -verbose
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  step "setup repaired with SLVT"
}

# repair hold with the test controls free, so that shift paths are repaired too
# Hold buffers come from the kit's delay cells, which the placement list bars with every xp cell.
set hold_margin_ps 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports {test_mode scan_en}]
read_constraints flow

# leave hold from the test controls out of the repair
# Sign-off holds test_mode and scan_en constant in every mode, so their hold paths are never
# timed there. In the flow mode scan_en misses hold by 150 ps at the AXI registers' SE pins, which
# repair cannot mend on a shared buffer tree and tries for the whole run.
set_false_path -hold -from [get_ports {test_mode scan_en}]

# repair hold
repair_timing -hold -hold_margin $hold_margin_ps -verbose
step "hold repaired"

# legalize the repairs
detailed_placement -max_displacement $detail_displacement
check_placement -verbose -report_file_name $reports/check_placement.txt
step "detailed placement done"

# report the tree and timing at the A0 and B0 periods
estimate_parasitics -placement
read_constraints func
report_cts -out_file $reports/cts.txt
report_clock_skew -scenes slow > $reports/skew_slow.txt
report_clock_skew -scenes fast > $reports/skew_fast.txt
report_clock_latency -scenes slow > $reports/latency_slow.txt
report_clock_latency -scenes fast > $reports/latency_fast.txt
report_cells $reports
report_timing $reports $period_ps
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold_$period_ps.txt
read_constraints func $raise_period_ps
report_timing $reports $raise_period_ps
read_constraints func
save_stage cts
