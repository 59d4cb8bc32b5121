# Constraints of one mode for hand-off

source flow/lib/flow.tcl
source $block_flow/setup.tcl
foreach name {SDC_DB SDC_MODE SDC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# read the routed database and the constraints of the mode
# The file is written with the tree built, so that port delays carry their reference pins.
read_libraries
read_db $::env(SDC_DB)
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_MODE)

# write them
write_sdc -no_timestamp $::env(SDC_OUT)
if {![file exists $::env(SDC_OUT)]} {
  fail "no constraints written to $::env(SDC_OUT)"
}
step "wrote $::env(SDC_MODE) constraints to $::env(SDC_OUT)"
