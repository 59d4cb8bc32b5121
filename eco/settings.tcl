# B0 ECO settings

# folders and constraints
set b0_dir build/b0
if {[info exists ::env(B0_DIR)]} {
  set b0_dir $::env(B0_DIR)
}
set a0_dir build/$design
if {[info exists ::env(A0_PNR_DIR)]} {
  set a0_dir $::env(A0_PNR_DIR)
}
set b0_sdc_files {constraints/kerf_epc_b0.sdc}
set b0_period_ps 889

# the start database and sign-off parasitics of a round
proc eco_start_db {round} {
  if {$round == 1} {
    return $::a0_dir/final/$::design.odb
  }
  return $::b0_dir/round[expr {$round - 1}]/final/$::design.odb
}

# Round 1 takes them from B0_START_PARASITICS where make gives a sign-off run of their own.
proc eco_start_parasitics {round} {
  if {$round == 1 && [info exists ::env(B0_START_PARASITICS)]} {
    return $::env(B0_START_PARASITICS)
  }
  if {$round == 1} {
    return build/signoff/$::design/parasitics
  }
  return build/signoff/${::design}_b0_round[expr {$round - 1}]/parasitics
}

# threshold swaps
# The target leaves 5 ps over the sign-off bar for the difference between this session's two
# corners and sign-off's sessions of one corner each. A round may change 3% of the 81,064 standard
# cells of A0, and the swaps stop at 2,000 to keep room under that bound.
set swap_target_ps 5.0
set swap_passes 10
set swap_budget 2000
set hold_guard_ps 10.0
