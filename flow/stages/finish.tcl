# Final stage

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the last database of the flow
load_stage $final_from_stage
set ::clock_tree_built 1
read_constraints func
set reports [report_dir final]
set final_dir $build_dir/final

# connect every supply pin
global_connect
check_supplies

# write the database, DEF, netlists and constraints
# Extraction drops the router's patches, so everything is written before it.
save_stage final
write_def $final_dir/$design.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_physical.v
write_sdc -no_timestamp $final_dir/$design.sdc
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
step "wrote database, DEF, netlists, SDC and LEF in $final_dir"

# stream the GDS with the kit's cells
# KLayout finds the LEF files relative to the DEF's folder, and the macros, whose GDS the kit
# does not ship, stay empty boxes.
set lef_dir $platform_dir/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor $cell_flavors {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $lef_dir/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $final_dir/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir $final_dir >@stdout 2>@stderr
set gds_files {}
foreach flavor {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*|fakeregfile_.*}
if {[catch {exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$final_dir/$design.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$final_dir/$design.gds \
  -rd tech_file=$final_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $reports/gds.log 2>@1} message]} {
  fail "GDS merge failed (see $reports/gds.log): $message"
}
step "wrote $final_dir/$design.gds"

# extract parasitics and write them for each corner
extract_corners $final_dir/$design
read_constraints func

# report final timing at both corners
report_timing $reports $period_ps
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold_$period_ps.txt
report_clock_skew -scenes slow > $reports/skew_slow.txt
report_clock_skew -scenes fast > $reports/skew_fast.txt
report_clock_latency -scenes slow > $reports/latency_slow.txt
report_clock_latency -scenes fast > $reports/latency_fast.txt
report_cells $reports
save_pictures $final_dir/pictures layout
