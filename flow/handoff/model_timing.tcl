# Port timing of a level at one corner, from its netlist and parasitics, flat with its partitions, or from its timing model

set side $::env(SIDE)
set level $::env(LEVEL)
set result [open $::env(RESULT_FILE) w]

proc fail {message} {
  puts "FAIL: $::level $::side: $message"
  exit 1
}

if {$side eq "flat"} {
  foreach name {LIBERTY_FILES NETLIST_FILE SPEF_FILE PARTITION_NETLIST PARTITION_PARASITICS SDC_FILE} {
    if {![llength $::env($name)]} {
      fail "no [string map {_ " "} [string tolower $name]] given"
    }
    foreach file $::env($name) {
      if {![file readable $file]} {
        fail "$file is missing"
      }
    }
  }
}

foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}

# The model is timed inside a wrapper with the level's own ports, taken
# from the header of its netlist.
if {$side eq "model"} {
  read_liberty $::env(MODEL_LIB)
  if {[llength [get_lib_cells -quiet */$level]] != 1} {
    puts "Error: $::env(MODEL_LIB) holds no cell $level"
    exit 1
  }
  set ports {}
  set declarations {}
  set header [open $::env(NETLIST_FILE)]
  while {[gets $header line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {[regexp {^\s*(wire|\w+_ASAP7|\\|endmodule)} $line]} {
      break
    }
  }
  close $header
  set wrapper [open $::env(WRAPPER_FILE) w]
  puts $wrapper "module ${level}_model ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $level u_model ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER_FILE)
  link_design ${level}_model

  # Clocks, loads, derates and port delays as the parent sees the model.
  # The model's arcs carry the insertion delay of the tree inside, which the
  # timer adds only to propagated clocks.
  foreach {clock period} $::env(CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_sdc $::env(ELECTRICAL_SDC)
  foreach {clock port} [concat $::env(INPUTS)] {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {clock port} [concat $::env(OUTPUTS)] {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
} elseif {$side eq "flat"} {
  # Partitions linked as their routed netlists, each instance with its own
  # copy of the partition's parasitics. A partition model among the
  # libraries would shadow the netlist, so none may be read.
  set partition $::env(PARTITION_MODULE)
  if {[llength [get_lib_cells -quiet */$partition]]} {
    fail "the libraries hold a model of $partition"
  }
  if {[sta::unit_scale time] != 1e-12} {
    fail "the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
  }
  read_verilog $::env(NETLIST_FILE)
  read_verilog $::env(PARTITION_NETLIST)
  if {![link_design $level]} {
    fail "$level does not link"
  }
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $instances]} {
    fail "$level has no instance of $partition"
  }
  read_spef $::env(SPEF_FILE)
  foreach instance $instances {
    if {![llength [get_cells -quiet [get_full_name $instance]/*]]} {
      fail "[get_full_name $instance] has no cells"
    }
    read_spef -path [get_full_name $instance] $::env(PARTITION_PARASITICS)
  }
  puts "$level: [llength $instances] instances of $partition linked flat"
} elseif {$side eq "netlist"} {
  read_verilog $::env(NETLIST_FILE)
  link_design $level
  read_spef $::env(SPEF_FILE)
} else {
  fail "no side $side"
}

if {$side ne "model"} {
  # Constraints as the model was written from them: built tree, no input
  # drivers, scan_en timed, resets unchecked
  set ::clock_tree_built 1
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports *rst_n*]
}

# Uncertainty is left out on both sides, so that the figures below are
# the arcs themselves.
set_clock_uncertainty 0 [all_clocks]

set missing 0

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  lindex $paths 0
}

proc first_arrival {path} {
  get_property [lindex [get_property $path points] 0] arrival
}

proc period {clock} {
  get_property [get_clocks $clock] period
}

# A flat figure that is missing fails the session, as the netlist and model
# sides leave that to the comparison.
proc record {kind clock port value} {
  if {$value eq ""} {
    set value missing
    if {$::side eq "flat"} {
      incr ::missing
    }
  } else {
    set value [format %.1f $value]
  }
  puts $::result [format "%-16s %-10s %-20s %s" $kind $clock $port $value]
}

# Clock to output, latest and earliest
foreach {clock port} [concat $::env(OUTPUTS)] {
  foreach {delay kind} {max clock_to_out_max min clock_to_out_min} {
    set path [worst $delay -from [get_clocks $clock] -to [get_ports $port]]
    record $kind $clock $port [expr {$path eq "" ? "" : [get_property $path arrival]}]
  }
}

# Setup and hold at inputs, referred to the clock edge at the port
foreach {clock port} [concat $::env(INPUTS)] {
  set path [worst max -from [get_ports $port] -to [get_clocks $clock]]
  record setup $clock $port [expr {$path eq "" ? "" : [period $clock] - [get_property $path slack] - [first_arrival $path]}]
  set path [worst min -from [get_ports $port] -to [get_clocks $clock]]
  record hold $clock $port [expr {$path eq "" ? "" : [first_arrival $path] - [get_property $path slack]}]
}

close $result

if {$missing} {
  fail "$missing figures missing"
}
