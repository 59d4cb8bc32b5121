# ECO change count on a bad input

source flow/lib/flow.tcl
foreach name {COUNT_BASE COUNT_SCRATCH} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# swap one cell more than the bound allows
# The bad round swaps LVT inverters and buffers of the A0 database to SLVT until it is one cell
# over the bound, 3% of the standard cells or COUNT_LIMIT_PCT.
set limit_pct 3.0
if {[info exists ::env(COUNT_LIMIT_PCT)]} {
  set limit_pct $::env(COUNT_LIMIT_PCT)
}
read_db $::env(COUNT_BASE)
set db [ord::get_db]
set cells 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {^(INV|BUF)x\d+_ASAP7_75t_L$} $name]} {
    lappend candidates $inst
  }
}
set over [expr {int(floor($limit_pct / 100.0 * $cells)) + 1}]
if {[llength $candidates] < $over} {
  fail "only [llength $candidates] inverters and buffers to swap, $over needed"
}
foreach inst [lrange $candidates 0 [expr {$over - 1}]] {
  regsub {_L$} [[$inst getMaster] getName] {_SL} twin
  $inst swapMaster [$db findMaster $twin]
}
write_db $::env(COUNT_SCRATCH)/bad_round.odb
step "swapped $over of $cells cells into $::env(COUNT_SCRATCH)/bad_round.odb"

# the count must fail it
set status [catch {exec env COUNT_START=$::env(COUNT_BASE) COUNT_END=$::env(COUNT_SCRATCH)/bad_round.odb \
  COUNT_OUT=$::env(COUNT_SCRATCH)/bad_round_changes.txt \
  openroad -no_init -exit eco/count_changes.tcl 2>@1} output]
puts $output
if {$status == 0 || ![string match "*count_changes: FAIL*" $output]} {
  fail "the change count passed a round that is over its bound"
}
puts "count_self_test: PASS, the change count failed the bad round"
