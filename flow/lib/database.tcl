# Stage databases

# path of a stage's database
proc stage_file {stage} {
  return $::build_dir/$stage/$::design.odb
}

# read the libraries and a stage's database
proc load_stage {stage} {
  set file [stage_file $stage]
  if {![file exists $file]} {
    fail "no database from stage $stage: $file"
  }
  read_libraries
  read_db $file
  set_parasitics
  step "loaded $file"
}

# write a stage's database
proc save_stage {stage {name ""}} {
  if {$name eq ""} {
    set name $::design
  }
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$name.odb
  step "saved $::build_dir/$stage/$name.odb"
}

# a stage's report folder
proc report_dir {stage} {
  file mkdir $::build_dir/$stage/reports
  return $::build_dir/$stage/reports
}

# extract the routed wires and read them into both corners
# The kit has one set of extraction rules, so both corners carry the same values. Each is read into
# its own corner, because one SPEF read for both left fast-corner hold off.
proc extract_corners {prefix} {
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef ${prefix}_$corner.spef
    if {![file exists ${prefix}_$corner.spef]} {
      fail "extraction gave no parasitics for $corner; the database has no detailed routes"
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  step "extracted parasitics into ${prefix}_*.spef"
}

# extract a saved database in a session of its own and read its wires into both corners
# Extraction drops the router's patches from the database in memory, so a session that edits and
# saves the database never extracts it.
proc read_extracted {db prefix} {
  set spef $prefix.spef
  step "extracting $db"
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef PNR_THREADS=$::threads \
      openroad -no_init -exit flow/stages/extract.tcl > $prefix.extract.log 2>@1} message]} {
    fail "extraction of $db stopped, see $prefix.extract.log: $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  step "read parasitics from $spef"
}
