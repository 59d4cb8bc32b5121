# ECO round change count

package require json
source flow/lib/flow.tcl

# inputs
# COUNT_START and COUNT_END are the round's start and final databases, COUNT_BASE the A0 database
# whose standard cells set the bound, and COUNT_REPORT sign-off's report of the round, if any.
foreach name {COUNT_START COUNT_END COUNT_BASE COUNT_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
# A B0 round may change 3% of A0's standard cells, and the B1 ECO 1% (COUNT_LIMIT_PCT).
set limit_pct 3.0
if {[info exists ::env(COUNT_LIMIT_PCT)]} {
  set limit_pct $::env(COUNT_LIMIT_PCT)
}

# read a database into a database object of its own
proc open_db {file} {
  if {![file exists $file]} {
    fail "no database: $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [$db getChip]
}

# standard cells by name, with master, place and orientation
# Fill and tap cells carry no logic and the ECO routing takes fill out and puts it back, so they
# are not counted.
proc cell_table {chip} {
  set table [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# a master's name without its threshold flavor
proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}

set base_cells [dict size [cell_table [open_db $::env(COUNT_BASE)]]]
set start [cell_table [open_db $::env(COUNT_START)]]
set end [cell_table [open_db $::env(COUNT_END)]]
step "A0 has $base_cells standard cells, the start [dict size $start], the end [dict size $end]"

# sort each change by kind
set added {}
set moved {}
set resized {}
set swapped {}
dict for {name state} $end {
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] old_master old_x old_y old_orient
  lassign $state new_master new_x new_y new_orient
  if {$old_x != $new_x || $old_y != $new_y || $old_orient ne $new_orient} {
    lappend moved $name
  }
  if {$old_master ne $new_master} {
    if {[base_master $old_master] eq [base_master $new_master]} {
      lappend swapped $name
    } else {
      lappend resized $name
    }
  }
}
set removed [llength [lmap name [dict keys $start] {
  if {[dict exists $end $name]} continue
  set name
}]]
# A removed cell counts against the bound too.
set changed [expr {[llength [lsort -unique [concat $added $moved $resized $swapped]]] + $removed}]
set bound [expr {int(floor($limit_pct / 100.0 * $base_cells))}]

# sign-off's frozen figures, counted from the start database
set frozen "not read"
if {[info exists ::env(COUNT_REPORT)]} {
  if {![file exists $::env(COUNT_REPORT)]} {
    fail "no sign-off report: $::env(COUNT_REPORT)"
  }
  set handle [open $::env(COUNT_REPORT)]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
  set frozen {}
  foreach figure {cells_added cells_removed cells_resized cells_moved nets_rerouted} {
    if {![dict exists $figures $figure]} {
      fail "sign-off's report has no $figure"
    }
    lappend frozen "$figure [dict get $figures $figure]"
  }
  set frozen [join $frozen ", "]
}

# write and judge
set line [format "added %d moved %d resized %d swapped %d removed %d changed %d bound %d (%.1f%% of %d)" \
  [llength $added] [llength $moved] [llength $resized] [llength $swapped] $removed $changed $bound \
  $limit_pct $base_cells]
set handle [open $::env(COUNT_OUT) w]
puts $handle $line
puts $handle "sign-off frozen figures against the start: $frozen"
close $handle
step $line
step "sign-off frozen figures against the start: $frozen"
if {$changed > $bound} {
  puts "count_changes: FAIL, the round changed $changed cells, over its bound of $bound"
  exit 1
}
puts "count_changes: PASS, the round changed $changed cells, within its bound of $bound"
