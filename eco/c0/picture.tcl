# Picture of a C0 round's swaps

source flow/lib/flow.tcl
source flow/kerf_epc/setup.tcl
source eco/highlight.tcl
source eco/c0/settings.tcl

# read the round's database and its list of swapped cells
set round $::env(ECO_ROUND)
set round_dir $c0_dir/round$round
read_db $round_dir/final/$design.odb
set names {}
set handle [open $round_dir/swapped.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend names [lindex [split $line " "] 0]
  }
}
close $handle

# draw them
set pictures $round_dir/final/pictures
file mkdir $pictures
gui::show [list draw_highlights $pictures/swaps_full.png $names {}] false
if {![file exists $pictures/swaps_full.png]} {
  fail "no picture drawn: $pictures/swaps_full.png"
}
exec convert $pictures/swaps_full.png -resize 600x -colors 64 -strip $pictures/swaps.png
step "drew [llength $names] swapped cells in $pictures/swaps.png"
