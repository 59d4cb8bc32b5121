# B0 headroom on the routed layout

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the final database with its extracted wires
# Only setup at SS is read. Hold does not depend on the period, and with both corners loaded the
# fast corner of clk_axi carries slow latencies.
load_stage final
set ::clock_tree_built 1
foreach corner {slow fast} {
  set spef $build_dir/final/${design}_$corner.spef
  if {![file exists $spef]} {
    fail "no extracted parasitics: $spef"
  }
  read_spef -corner $corner $spef
}
read_constraints_checked func $raise_period_ps
set reports [report_dir raise_read]

# keep the setup uncertainty of A0
# The specification's limits hold the uncertainty at 3% of 926 ps for both steppings, which is
# more than 3% of 889 ps.
set setup_uncertainty_ps [expr {0.03 * $period_ps}]
set_clock_uncertainty -setup $setup_uncertainty_ps [get_clocks clk]
set_clock_uncertainty -setup [expr {2 * $setup_uncertainty_ps}] [get_clocks clk_axi]

# sort the worst path of each endpoint into its group
report_path_groups $reports $raise_period_ps 100
report_timing $reports $raise_period_ps
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/paths_worst20_$raise_period_ps.txt
step "B0 read done: $reports/groups_$raise_period_ps.txt"

# try threshold swaps on the failing paths
# This is the first tool that a B0 round has. LVT logic cells on the worst path of each failing
# endpoint become their SLVT twins, which share outline and pins, so the wires and the extracted
# parasitics stay valid. The database is not saved.
if {[info exists ::env(RAISE_TRIAL)] && $::env(RAISE_TRIAL)} {
  set db [ord::get_db]
  set swapped_total 0
  for {set pass 1} {$pass <= 10 && [sta::worst_slack_cmd max] < 0} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(ICG|HB|DFF|SDF)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
          continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr count
        }
      }
    }
    incr swapped_total $count
    step [format "trial pass %d: swapped %d cells, setup %.1f ps" $pass $count [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$count == 0} {
      break
    }
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set line [format "trial: %d cells swapped to SLVT (%.2f%% of %d cells), SLVT %.2f%%, setup wns_ps %.1f tns_ps %.1f, hold wns_ps %.1f" \
    $swapped_total [expr {100.0 * $swapped_total / $cells}] $cells [expr {100.0 * $slvt / $cells}] \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  set handle [open $reports/trial_$raise_period_ps.txt w]
  puts $handle $line
  close $handle
  step $line
}
