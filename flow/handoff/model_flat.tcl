# Port timing of partition instances timed flat inside the top, in the figures of model_timing.tcl

set corner $::env(CORNER)
set problems 0

proc fail {message} {
  incr ::problems
  puts "FAIL: $::corner: $message"
}

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_PARASITICS PARTITION_PARASITICS SDC_FILES LIBERTY_FILES} {
  if {![llength $::env($name)]} {
    puts "FAIL: $corner: no [string map {_ " "} [string tolower $name]] given"
    exit 1
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      puts "FAIL: $corner: $file is missing"
      exit 1
    }
  }
}

# Design
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
if {[sta::unit_scale time] != 1e-12} {
  puts "FAIL: $corner: the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
if {![link_design $::env(TOP_MODULE)]} {
  puts "FAIL: $corner: $::env(TOP_MODULE) does not link"
  exit 1
}
set partitions [lmap cell [get_cells -quiet -filter "ref_name == $::env(PARTITION_MODULE)" *] {get_full_name $cell}]
foreach instance $::env(INSTANCES) {
  if {$instance ni $partitions} {
    puts "FAIL: $corner: $instance is no instance of $::env(PARTITION_MODULE)"
    exit 1
  }
}

# Parasitics, one copy of the partition's for each instance
read_spef $::env(TOP_PARASITICS)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_PARASITICS)
}

# Constraints
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The model's figures leave out uncertainty, and the model carries no
# credit for the part of the clock tree that the top's launch and capture
# paths share, so both are taken out here too.
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0

# A hierarchical pin is not a timing node, so each figure is taken where
# the partition's own cells meet the pin: at the inputs of its cells on an
# input or clock pin, at its driver on an output. The top's wire up to the
# pin then falls to the top, as in the model. The partition's short wire
# between its pin and those cells is the one part the model counts and
# these figures do not.
proc inside_pins {pin direction} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
  if {![llength $net]} {
    return {}
  }
  lmap inside [get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == false"] {
    get_full_name $inside
  }
}

proc pin_arrival {path pin} {
  set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  set inside [inside_pins $pin $direction]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] in $inside} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc clock_arrival {pin delay} {
  set arrivals {}
  foreach inside [inside_pins $pin input] {
    set arrival [get_property [get_pins $inside] arrival_${delay}_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  tcl::mathfunc::$delay {*}$arrivals
}

# Worst of both edges at the pin: the figure is the larger for a setup,
# hold or latest output, and the smaller for the earliest output.
proc figure {kind delay clock through clock_pin} {
  set period [get_property $clock period]
  set ends [expr {$kind in {setup hold} ? [list -to $clock] : {}}]
  set best ""
  foreach edge {-rise_through -fall_through} {
    set paths [find_timing_paths -path_delay $delay -from $clock $edge $through {*}$ends -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set arrival [pin_arrival $path $through]
    if {$arrival eq ""} {
      return ""
    }
    set slack [get_property $path slack]
    switch $kind {
      clock_to_out_max {set value [expr {$arrival - [clock_arrival $clock_pin max]}]}
      clock_to_out_min {set value [expr {$arrival - [clock_arrival $clock_pin min]}]}
      setup {set value [expr {$period + [clock_arrival $clock_pin min] - $arrival - $slack}]}
      hold {set value [expr {$arrival - $slack - [clock_arrival $clock_pin max]}]}
    }
    if {$best eq "" || ($kind eq "clock_to_out_min" ? $value < $best : $value > $best)} {
      set best $value
    }
  }
  return $best
}

proc record {file kind clock port value} {
  if {$value eq ""} {
    set value missing
    fail "$kind $clock $port has no figure"
  } else {
    set value [format %.1f $value]
  }
  puts $file [format "%-16s %-10s %-20s %s" $kind $clock $port $value]
}

# Own wire capacitance of each partition port net, in fF, from the
# partition's parasitics. The flat net's wire is the top's and the
# partition's together, and only the top's part belongs in the model's load.
proc partition_wires {spef_file ports} {
  set spef [open $spef_file]
  set text [read $spef]
  close $spef
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(FF|PF)} $text -> scale unit]} {
    return {}
  }
  set to_ff [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
  set wires {}
  foreach port $ports {
    set name [string map {[ \\[ ] \\]} $port]
    if {[regexp -line "^(\\*\\d+)\\s+$name\$" $text -> index]
        && [regexp -line "^\\*D_NET\\s+\\$index\\s+(\\S+)" $text -> total]} {
      dict set wires $port [expr {$total * $to_ff}]
    }
  }
  return $wires
}

set output_ports [lmap {clock port} $::env(OUTPUTS) {set port}]
set own_wires [partition_wires $::env(PARTITION_PARASITICS) $output_ports]
set capacitance_unit [sta::unit_scale capacitance]

proc slew_bound {pins delay edge} {
  set slews {}
  foreach inside $pins {
    set slew [get_property [get_pins $inside] slew_${delay}_$edge]
    if {[string is double -strict $slew]} {
      lappend slews $slew
    }
  }
  if {![llength $slews]} {
    return ""
  }
  tcl::mathfunc::$delay {*}$slews
}

# Slews at the data and clock pins and the top's load on each output, in
# the form that model_conditions.tcl reads back. A slew is taken at the
# partition's first cell, as for the figures.
proc write_conditions {instance file clock_ports} {
  set lines {}
  foreach port [lsort -unique [concat $clock_ports [lmap {clock port} $::env(INPUTS) {set port}]]] {
    set pin [get_pins -quiet $instance/$port]
    set inside [expr {[llength $pin] ? [inside_pins $pin input] : {}}]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set slew [slew_bound $inside $delay $edge]
        if {$slew eq ""} {
          fail "$instance/$port has no $delay $edge slew"
          continue
        }
        lappend lines [format "%-16s %-16s %-4s %-3s %.1f" input_transition $port $edge $delay $slew]
      }
    }
  }

  set sta_corner [sta::cmd_corner]
  foreach port $::output_ports {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $instance/$port]]
    if {![llength $net] || ![dict exists $::own_wires $port]} {
      fail "$instance/$port has no net or no wire in the partition's parasitics"
      continue
    }
    set top_wire [expr {[sta::Net_wire_capacitance $net $sta_corner max] / $::capacitance_unit - [dict get $::own_wires $port]}]
    foreach delay {max min} {
      set load [expr {$top_wire + [sta::Net_pin_capacitance $net $sta_corner $delay] / $::capacitance_unit}]
      if {$load <= 0} {
        fail "$instance/$port has a load of [format %.3f $load] fF"
        continue
      }
      lappend lines [format "%-16s %-16s %-4s %-3s %.3f" load $port - $delay $load]
    }
  }

  set conditions [open $file w]
  puts $conditions [join $lines \n]
  close $conditions
  puts "$instance: [llength $lines] conditions in $file"
}

# Figures at each instance's pins
# Each partition clock pin is reached by the top's clock of that port
# (rx_clk of u_port7 is rx_clk7), whose paths are the ones timed. Only
# paths launched and captured by that same clock are taken, so the capture
# edge lies one period after the launch.
foreach instance $::env(INSTANCES) result_file $::env(RESULT_FILES) condition_file $::env(CONDITION_FILES) {
  set result [open $result_file w]
  set clocks {}
  foreach clock_port [lsort -unique [concat [lmap {clock port} $::env(INPUTS) {set clock}] \
                                            [lmap {clock port} $::env(OUTPUTS) {set clock}]]] {
    set clock_pin [get_pins -quiet $instance/$clock_port]
    set reaching [get_property -quiet $clock_pin clocks]
    if {![llength $clock_pin] || [llength $reaching] != 1} {
      fail "$instance/$clock_port is reached by [llength $reaching] clocks, not one"
      continue
    }
    if {[clock_arrival $clock_pin min] eq "" || [clock_arrival $clock_pin max] eq ""} {
      fail "$instance/$clock_port has no clock arrival inside the partition"
      continue
    }
    dict set clocks $clock_port [list $clock_pin [lindex $reaching 0]]
    puts "$instance/$clock_port: clock [get_name [lindex $reaching 0]], arrival [format %.1f [clock_arrival $clock_pin min]] to [format %.1f [clock_arrival $clock_pin max]] ps"
  }

  write_conditions $instance $condition_file [dict keys $clocks]

  foreach {clock_port port} [concat $::env(OUTPUTS)] {
    set pin [get_pins -quiet $instance/$port]
    foreach kind {clock_to_out_max clock_to_out_min} delay {max min} {
      set value ""
      if {[llength $pin] && [dict exists $clocks $clock_port]} {
        lassign [dict get $clocks $clock_port] clock_pin clock
        set value [figure $kind $delay $clock $pin $clock_pin]
      }
      record $result $kind $clock_port $port $value
    }
  }

  foreach {clock_port port} [concat $::env(INPUTS)] {
    set pin [get_pins -quiet $instance/$port]
    foreach kind {setup hold} delay {max min} {
      set value ""
      if {[llength $pin] && [dict exists $clocks $clock_port]} {
        lassign [dict get $clocks $clock_port] clock_pin clock
        set value [figure $kind $delay $clock $pin $clock_pin]
      }
      record $result $kind $clock_port $port $value
    }
  }
  close $result
}

exit [expr {$problems ? 1 : 0}]
