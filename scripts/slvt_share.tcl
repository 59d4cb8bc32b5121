# SLVT share of the standard cells

source flow/lib/flow.tcl
source $block_flow/setup.tcl

# stop with a verdict
proc give_up {text} {
  puts "slvt_share: FAIL, $text"
  exit 1
}

# limits in percent of the standard cells
# A0's plan stays at 20% so that B0 has room under the specification's cap of 32%.
set plan_limit 20.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set plan_limit $::env(SLVT_LIMIT_PCT)
}
set cap_limit 32.0
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]

# read a database or a netlist
if {[info exists ::env(CHECK_DB)]} {
  set source $::env(CHECK_DB)
  if {![file exists $source]} {
    give_up "no database $source"
  }
  read_db $source
} elseif {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
  if {![file exists $source]} {
    give_up "no netlist $source"
  }
  read_technology
  read_verilog $source
  link_design $design
} else {
  give_up "set CHECK_DB or CHECK_NETLIST"
}
puts "slvt_share: reading $source"

# list the standard cells
# Fill, decap and tap cells carry no logic and are left out, as are the macros.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells $inst
}
if {[llength $cells] == 0} {
  give_up "no standard cells in $source"
}

# swap LVT cells for their SLVT twins for the self-test
# A quarter of the cells then become SLVT in this session only, which the check must refuse.
if {$self_test} {
  set db [ord::get_db]
  set swapped 0
  foreach inst $cells {
    if {$swapped * 4 >= [llength $cells]} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} {
      continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "slvt_share: self-test, $swapped cells swapped to SLVT in this session"
}

# count each flavor
set counts [dict create L 0 R 0 SL 0]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    give_up "cell [$inst getName] is of no known flavor ($name)"
  }
  dict incr counts $flavor
}
set total [llength $cells]
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] $slvt]
puts [format "slvt_share: SLVT %.2f%% against the plan's %.0f%% and the cap of %.0f%%" $share $plan_limit $cap_limit]

# give the verdict
set failed [expr {$share > $plan_limit || $share > $cap_limit}]
if {$self_test} {
  if {$failed} {
    puts "slvt_share: self-test passed, the check refused a quarter of the cells in SLVT"
    exit 0
  }
  puts "slvt_share: self-test FAILED, the check passed a quarter of the cells in SLVT"
  exit 1
}
if {$failed} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
