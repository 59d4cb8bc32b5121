# Hold slack of swappable cells at the fast corner

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/c0/settings.tcl
set_thread_count $threads

# pick the round and mode
set round $::env(ECO_ROUND)
set mode $::env(HOLD_MODE)
set round_dir $c0_dir/round$round
file mkdir $round_dir/hold
set out $round_dir/hold/hold_$mode.txt

# read the round's start at the fast corner alone
read_one_corner [c0_start_db $round] fast [c0_start_parasitics $round]
set sdc_files $c0_sdc_files
read_constraints_checked $mode $c0_period_ps
step [format "hold in mode %s at %d ps: wns_ps %.1f" $mode $c0_period_ps [expr {1e12 * [sta::worst_slack_cmd min]}]]

# write every LVT logic cell whose outputs have less than 40 ps of hold slack
# A swap to SLVT speeds the cell's short paths too, so the round keeps these cells under its guard.
set limit_ps 40.0
set count 0
set handle [open $out w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[slvt_twin $inst] eq "NULL"} {
    continue
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && [string is double $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $limit_ps} {
    puts $handle [format "%s %.1f" [$inst getName] $worst]
    incr count
  }
}
close $handle
step "$count swappable cells with less than $limit_ps ps of hold slack in mode $mode, in $out"
