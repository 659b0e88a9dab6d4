# Port timing of a partition's timing model at the slews and loads that a parent puts on its pins

set level $::env(LEVEL)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {LIBERTY_FILES MODEL_LIB NETLIST_FILE ELECTRICAL_SDC CONDITIONS_FILE} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }
}

# Slews and loads, every line of which must be understood
set transitions {}
set loads {}
set text [open $::env(CONDITIONS_FILE)]
while {[gets $text line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line kind port edge delay value
  if {[llength $line] == 5 && $kind eq "input_transition" && $edge in {rise fall} && $delay in {min max}
      && [string is double -strict $value] && $value >= 0} {
    dict set transitions $port $edge $delay $value
  } elseif {[llength $line] == 5 && $kind eq "load" && $edge eq "-" && $delay in {min max}
            && [string is double -strict $value] && $value > 0} {
    dict set loads $port $delay $value
  } else {
    fail "$::env(CONDITIONS_FILE): cannot read \"$line\""
  }
}
close $text

set clock_ports [lsort -unique [concat [lmap {clock port} $::env(INPUTS) {set clock}] [lmap {clock port} $::env(OUTPUTS) {set clock}]]]
foreach port [concat $clock_ports [lmap {clock port} $::env(INPUTS) {set port}]] {
  foreach edge {rise fall} {
    foreach delay {max min} {
      if {![dict exists $transitions $port $edge $delay]} {
        fail "$::env(CONDITIONS_FILE) has no $delay $edge slew of $port"
      }
    }
  }
}
foreach {clock port} $::env(OUTPUTS) {
  foreach delay {max min} {
    if {![dict exists $loads $port $delay]} {
      fail "$::env(CONDITIONS_FILE) has no $delay load on $port"
    }
  }
}

# Model in a wrapper with the level's own ports, from the header of its netlist
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_liberty $::env(MODEL_LIB)
if {[llength [get_lib_cells -quiet */$level]] != 1} {
  fail "$::env(MODEL_LIB) holds no cell $level"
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
if {![link_design ${level}_model]} {
  fail "${level}_model does not link"
}

# Clocks, derates and port delays as in the model's own check
foreach {clock period} $::env(CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(ELECTRICAL_SDC)
foreach {clock port} $::env(INPUTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {clock port} $::env(OUTPUTS) {
  set_output_delay 0 -clock $clock [get_ports $port]
}
set_clock_uncertainty 0 [all_clocks]

# Parent's slews and loads, over the electrical SDC's. A clock port's
# transition is its clock's source slew because the clocks are propagated.
dict for {port edges} $transitions {
  dict for {edge delays} $edges {
    dict for {delay value} $delays {
      set_input_transition -$edge -$delay $value [get_ports $port]
    }
  }
}
dict for {port delays} $loads {
  dict for {delay value} $delays {
    set_load -$delay $value [get_ports $port]
  }
}

# Figures as in model_timing.tcl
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

set result [open $::env(RESULT_FILE) w]

proc record {kind clock port value} {
  if {$value eq ""} {
    set value missing
  } else {
    set value [format %.1f $value]
  }
  puts $::result [format "%-16s %-10s %-20s %s" $kind $clock $port $value]
}

foreach {clock port} $::env(OUTPUTS) {
  foreach {delay kind} {max clock_to_out_max min clock_to_out_min} {
    set path [worst $delay -from [get_clocks $clock] -to [get_ports $port]]
    record $kind $clock $port [expr {$path eq "" ? "" : [get_property $path arrival]}]
  }
}

foreach {clock port} $::env(INPUTS) {
  set path [worst max -from [get_ports $port] -to [get_clocks $clock]]
  record setup $clock $port [expr {$path eq "" ? "" : [period $clock] - [get_property $path slack] - [first_arrival $path]}]
  set path [worst min -from [get_ports $port] -to [get_clocks $clock]]
  record hold $clock $port [expr {$path eq "" ? "" : [first_arrival $path] - [get_property $path slack]}]
}

close $result
