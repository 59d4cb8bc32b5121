# Clock tree report at one corner

source flow/lib/flow.tcl
source $block_flow/setup.tcl

# stop with a verdict
proc give_up {text} {
  puts "clock_report: FAIL, $text"
  exit 1
}

foreach name {CHECK_DB CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    give_up "set $name"
  }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "corner $corner is neither slow nor fast"
}
if {![file exists $database]} {
  give_up "no database $database"
}

# targets in ps
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

# read the database with one corner's Liberty
# One corner a session, because a generated clock's latency mixes the corners of a session.
read_db $database
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
set vt_names {L LVT R RVT SL SLVT}
foreach flavor $cell_flavors {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $flavor]_[dict get {slow SS fast FF} $corner]_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set_parasitics
puts "clock_report: $database at the $corner corner"

# read parasitics as far as the layout goes
set spef [file rootname $database]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "clock_report: parasitics from $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "clock_report: parasitics estimated from global routes"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# read the constraints with the tree built
set ::clock_tree_built 1
read_constraints func
if {![[sta::find_clock clk] is_propagated]} {
  give_up "clk is not propagated"
}

# find the registers on port paths
# Each path from an input ends at a register, and each path to an output starts at one.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[$path_end pin] instance]
  if {$inst ne "NULL"} {
    dict set port_registers [get_full_name $inst] $inst
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
  set inst [[lindex [[$path_end path] pins] end] instance]
  if {$inst ne "NULL"} {
    dict set port_registers [get_full_name $inst] $inst
  }
}
puts "clock_report: [dict size $port_registers] registers on port paths"
if {[dict size $port_registers] == 0} {
  give_up "no register on a port path"
}

# hang one port register on the clock root for the self-test
# Its clock then arrives far ahead of the mean, which the check must report.
if {$self_test} {
  foreach victim [lsort [dict keys $port_registers]] {
    set db_inst [sta::sta_to_db_inst [dict get $port_registers $victim]]
    if {$db_inst ne "NULL" && [regexp {^(SDF|DFF)} [[$db_inst getMaster] getName]]} {
      break
    }
  }
  set iterm [$db_inst findITerm CLK]
  $iterm disconnect
  $iterm connect [[[ord::get_db_block] findBTerm clk] getNet]
  set victim_pin $victim/CLK
  puts "clock_report: self-test, $victim clocked straight from the clk port"
}

# measure the arrival at every sink of the tree
# A register's arrival is taken midway between early and late, as the port budgets take it, and
# insertion is the late arrival.
set arrivals [dict create]
set latest 0.0
set latest_pin ""
set sinks 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [get_full_name [$pin instance]]
  set master [[[$pin instance] cell] name]
  if {[string match ICG* $master]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  dict set arrivals [get_full_name $pin] [list $inst [expr {($early + $late) / 2}] $late]
  incr sinks
}
if {$sinks == 0} {
  give_up "no clock sinks"
}
set values [lmap {pin entry} $arrivals {lindex $entry 1}]
set lates [lmap {pin entry} $arrivals {lindex $entry 2}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
puts [format "clock_report: %d sinks, mean arrival %.1f ps, insertion %.1f ps at %s" $sinks $mean $latest $latest_pin]
puts [format "clock_report: skew %.1f ps (late arrivals %.1f to %.1f ps)" $skew \
  [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]

# judge insertion and skew
set failures {}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}

# judge every port register against the mean
set worst 0.0
set misses 0
dict for {pin entry} $arrivals {
  lassign $entry inst value
  if {![dict exists $port_registers $inst]} {
    continue
  }
  set offset [expr {$value - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $port_limit} {
    incr misses
    if {$self_test && $pin eq $victim_pin} {
      set victim_seen 1
    }
    if {$misses <= 20} {
      puts [format "clock_report: port register %s at %.1f ps, %+.1f ps from the mean" $pin $value $offset]
    }
  }
}
puts [format "clock_report: largest port-register offset %+.1f ps, %d over %.0f ps" $worst $misses $port_limit]
if {$misses > 0} {
  lappend failures "$misses port registers more than $port_limit ps from the mean"
}

# judge clock-path slew where the constraints limit it
# The limit is read from the constraints' own set_max_transition -clock_path, and a form that
# this script does not read stops it.
set slew_limit ""
foreach file $sdc_files {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> slew_limit]} {
      give_up "cannot read the clock-path slew limit in $file: $line"
    }
  }
  close $handle
}
set worst_slew 0.0
set worst_slew_pin ""
set visited [dict create]
set nets [list [get_nets clk]]
set pins 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    set inst [$pin instance]
    if {[get_property $pin direction] eq "input" && [regexp {^(BUF|INV|CKINV|ICG)} [[$inst cell] name]]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "" && $output_net ne "NULL"} {
          lappend nets $output_net
        }
      }
    }
  }
}
puts [format "clock_report: worst slew %.1f ps over %d clock-tree pins, at %s" $worst_slew $pins $worst_slew_pin]
if {$slew_limit eq ""} {
  puts "clock_report: the constraints set no clock-path slew limit"
} elseif {$worst_slew > $slew_limit} {
  lappend failures [format "clock-path slew %.1f ps over %s ps at %s" $worst_slew $slew_limit $worst_slew_pin]
}

# give the verdict
foreach failure $failures {
  puts "clock_report: miss, $failure"
}
if {$self_test} {
  if {[info exists victim_seen]} {
    puts "clock_report: self-test passed, the check failed a register hung on the root"
    exit 0
  }
  puts "clock_report: self-test FAILED, $victim_pin went unseen"
  exit 1
}
if {[llength $failures] > 0} {
  puts "clock_report: FAIL at the $corner corner, [llength $failures] targets missed"
  exit 1
}
puts "clock_report: PASS at the $corner corner"
