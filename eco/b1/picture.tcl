# Picture of the B1 changes

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/highlight.tcl

# read the B1 database and its change list
read_db $build_dir/final/$design.odb
set cells {}
set nets {}
set handle [open $build_dir/eco/changes.txt]
foreach line [split [read $handle] \n] {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell {lappend cells [lindex $fields 1]}
    new_net - rewired_net {lappend nets [lindex $fields 1]}
  }
}
close $handle
if {[llength $cells] == 0} {
  fail "no cells in $build_dir/eco/changes.txt"
}

set pictures $build_dir/final/pictures
file mkdir $pictures
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
gui::show [list draw_highlights $pictures/changes_full.png $cells $nets] false
if {![file exists $pictures/changes_full.png]} {
  fail "no picture drawn: $pictures/changes_full.png"
}
exec convert $pictures/changes_full.png -resize 600x -colors 64 -strip $pictures/changes.png
step "drew [llength $cells] new cells and [llength $nets] changed nets in $pictures/changes.png"
