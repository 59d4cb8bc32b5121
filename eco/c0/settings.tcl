# C0 ECO settings

# folders and constraints
set c0_dir build/c0
if {[info exists ::env(C0_DIR)]} {
  set c0_dir $::env(C0_DIR)
}
set b1_db build/b1/final/$design.odb
if {[info exists ::env(B1_FINAL_DB)]} {
  set b1_db $::env(B1_FINAL_DB)
}
set b1_parasitics build/signoff/${design}_b1/parasitics
if {[info exists ::env(C0_START_PARASITICS)]} {
  set b1_parasitics $::env(C0_START_PARASITICS)
}
set c0_sdc_files {constraints/kerf_epc_b0.sdc}
set c0_period_ps 833

# the start database and sign-off parasitics of a round
# Round 1 starts from the signed-off B1 database. Each later round starts from the final database
# of the round before and the parasitics that the timing check of that round extracted.
proc c0_start_db {round} {
  if {$round == 1} {
    return $::b1_db
  }
  return $::c0_dir/round[expr {$round - 1}]/final/$::design.odb
}

proc c0_start_parasitics {round} {
  if {$round == 1} {
    return $::b1_parasitics
  }
  return build/signoff/${::design}_c0_round[expr {$round - 1}]_slack/parasitics
}

# read a database with one corner's Liberty and sign-off parasitics
# One corner a session, because with both corners loaded the divided clk_axi takes a latency
# that mixes them.
proc read_one_corner {database corner spef_dir} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  read_db $database
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  set lib_dir $::platform_dir/lib/NLDM
  set vt_names {L LVT R RVT SL SLVT}
  foreach flavor $::cell_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $flavor]_${kit_corner}_nldm_${date}.lib*]
    }
  }
  foreach macro $::macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  set_parasitics
  set spef $spef_dir/$kit_corner.spef
  if {![file exists $spef]} {
    fail "no sign-off parasitics: $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
}

# path groups in report order
set path_groups {"input to register" "register to output" "register to register" "into macros" "out of macros" "input to output" "input to macro" "macro to output"}

# the SLVT twin of an LVT logic cell, or NULL
# Clock gates, hold cells and flops keep their flavor, and the twin shares outline and pins.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG|HB|DFF|SDF)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

# standard cells and SLVT cells, without taps and fill
proc slvt_count {} {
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
  return [list $cells $slvt]
}
