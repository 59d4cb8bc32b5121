# Extraction of a saved database

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# read the database only
# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own that saves nothing.
foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
read_libraries
read_db $::env(EXTRACT_DB)
set_parasitics

# extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  fail "extraction wrote no parasitics for $::env(EXTRACT_DB)"
}
step "extracted $::env(EXTRACT_DB) into $::env(EXTRACT_SPEF)"
