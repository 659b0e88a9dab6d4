# Stand-in abstract of the port partition, until its own flow writes one

# Ports of fhrx_port, from its header alone, so that its units need not be read
set file [open $::env(PARTITION_RTL)]
regexp {module fhrx_port\M.*?\n\);} [read $file] header
close $file
set header_file $::env(PARTITION_LEF).sv
set file [open $header_file w]
puts $file "$header\n\nendmodule"
close $file
yosys read_slang $::env(PARTITION_PACKAGE) $header_file --top fhrx_port
set ports_json $::env(PARTITION_LEF).json
yosys write_json $ports_json
package require json
set file [open $ports_json]
set ports [dict get [json::json2dict [read $file]] modules fhrx_port ports]
close $file

# Planned outline: 210 rows of 0.27 um, and 113 um wide on the 0.054 um site
set site_width 0.054
set row_height 0.27
set width [expr {ceil(113.0 / $site_width) * $site_width}]
set height [expr {210 * $row_height}]

# Budgets at the pins
# Boundary paths on core_clk leave the partition 1000 - 30 - 550 = 420 ps
# from the clock edge. The MAC stream leaves it 6400 - 192 - 2700 = 3508 ps.
set core_side 420
set rx_side 3508

# Pin sides and pitch
# West: the MAC stream with its clock and reset. East: everything else.
# Pins sit on M4 tracks (pitch 0.048 um), spread evenly down each edge.
set west {}
set east {}
dict for {name port} $ports {
  set bits [llength [dict get $port bits]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set pin [expr {$bits > 1 ? "$name\[$bit\]" : $name}]
    if {[string match mac_* $name] || $name in {rx_clk rx_rst_n}} {
      lappend west $pin
    } else {
      lappend east $pin
    }
  }
}

proc pin_shapes {pins x_low x_high height} {
  set tracks [expr {int(($height - 0.5) / 0.048)}]
  set step [expr {$tracks / [llength $pins]}]
  set shapes {}
  set track [expr {($tracks - $step * ([llength $pins] - 1)) / 2}]
  foreach pin $pins {
    set y [expr {0.012 + 0.048 * $track}]
    dict set shapes $pin [format "%.3f %.3f %.3f %.3f" $x_low [expr {$y - 0.012}] $x_high [expr {$y + 0.012}]]
    incr track $step
  }
  return $shapes
}

set shapes [dict merge [pin_shapes $west 0 0.2 $height] [pin_shapes $east [expr {$width - 0.2}] $width $height]]

# LEF
set lef [open $::env(PARTITION_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO fhrx_port"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN fhrx_port 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"
dict for {name port} $ports {
  set direction [string toupper [dict get $port direction]]
  set bits [llength [dict get $port bits]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set pin [expr {$bits > 1 ? "$name\[$bit\]" : $name}]
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE [expr {$name in {rx_clk core_clk} ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M4 ;"
    puts $lef "        RECT [dict get $shapes $pin] ;"
    puts $lef "    END"
    puts $lef "  END $pin"
  }
}

# Supply pins: the partition's M6 straps, 0.288 um wide at a 4.32 um pitch,
# VDD first and VSS 0.384 um above it, inside a 1.08 um core margin
foreach {supply use shift} {VDD POWER 0 VSS GROUND 0.384} {
  puts $lef "  PIN $supply"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  for {set y [expr {1.08 + 1.504 + $shift}]} {$y + 0.288 < $height - 1.08} {set y [expr {$y + 4.32}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 1.08 $y [expr {$width - 1.08}] [expr {$y + 0.288}]]
  }
  puts $lef "    END"
  puts $lef "  END $supply"
}

# The partition routes on M1 to M6. M4 stays open at both edges for the pins.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M5 M6} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M4 ;"
puts $lef [format "      RECT 0.3 0 %.3f %.3f ;" [expr {$width - 0.3}] $height]
puts $lef "  END"
puts $lef "END fhrx_port"
puts $lef "END LIBRARY"
close $lef

# Liberty, in ps and fF
# Outputs drive like a BUFx4 behind their budget, inputs load like one gate.
set lib [open $::env(PARTITION_LIB) w]
puts $lib "library (fhrx_port) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  default_max_transition : 200 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  lu_table_template (drive) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 (\"10, 100\") ;
    index_2 (\"1, 50\") ;
  }"
set types {}
dict for {name port} $ports {
  set bits [llength [dict get $port bits]]
  if {$bits > 1 && $bits ni $types} {
    lappend types $bits
    puts $lib "  type (bus$bits) {
    base_type : array ;
    data_type : bit ;
    bit_width : $bits ;
    bit_from : [expr {$bits - 1}] ;
    bit_to : 0 ;
    downto : true ;
  }"
  }
}
puts $lib "  cell (fhrx_port) {"
puts $lib [format "    area : %.3f ;" [expr {$width * $height}]]
puts $lib "    dont_use : true ;"
puts $lib "    dont_touch : true ;"

proc check_arcs {clock side} {
  return "        timing () {
          related_pin : \"$clock\" ;
          timing_type : setup_rising ;
          rise_constraint (scalar) { values (\"$side\") ; }
          fall_constraint (scalar) { values (\"$side\") ; }
        }
        timing () {
          related_pin : \"$clock\" ;
          timing_type : hold_rising ;
          rise_constraint (scalar) { values (\"0\") ; }
          fall_constraint (scalar) { values (\"0\") ; }
        }"
}

proc output_arc {clock side} {
  set light [expr {$side + 1.5}]
  set heavy [expr {$side + 75}]
  return "        timing () {
          related_pin : \"$clock\" ;
          timing_type : rising_edge ;
          cell_rise (drive) { values (\"$light, $heavy\", \"$light, $heavy\") ; }
          cell_fall (drive) { values (\"$light, $heavy\", \"$light, $heavy\") ; }
          rise_transition (drive) { values (\"12, 160\", \"12, 160\") ; }
          fall_transition (drive) { values (\"12, 160\", \"12, 160\") ; }
        }"
}

dict for {name port} $ports {
  set direction [dict get $port direction]
  set bits [llength [dict get $port bits]]
  if {$bits > 1} {
    puts $lib "    bus ($name) \{"
    puts $lib "      bus_type : bus$bits ;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  puts $lib "      direction : $direction ;"
  if {$direction eq "input"} {
    puts $lib "      capacitance : 0.6 ;"
  } else {
    puts $lib "      max_capacitance : 50 ;"
  }

  # Timing by pin: the MAC stream and the last scan chain on rx_clk, the
  # rest of the signals on core_clk. Clocks and resets have no arcs.
  for {set bit 0} {$bit < $bits} {incr bit} {
    set pin [expr {$bits > 1 ? "$name\[$bit\]" : $name}]
    if {$name in {core_clk rx_clk}} {
      puts $lib "      clock : true ;"
      continue
    }
    if {$name in {core_rst_n rx_rst_n scan_mode}} {
      continue
    }
    set on_rx [expr {[string match mac_* $name] || $pin in {scan_in[3] scan_out[3]}}]
    set clock [expr {$on_rx ? "rx_clk" : "core_clk"}]
    set side [expr {$on_rx ? $rx_side : $core_side}]
    if {$bits > 1} {
      puts $lib "      pin ($pin) \{"
    }
    if {$direction eq "input"} {
      puts $lib [check_arcs $clock $side]
    } else {
      puts $lib [output_arc $clock $side]
    }
    if {$bits > 1} {
      puts $lib "      \}"
    }
  }
  puts $lib "    \}"
}
puts $lib "  }"
puts $lib "}"
close $lib

puts [format "Stand-in fhrx_port: %.3f x %.3f um, %d west and %d east pins" $width $height [llength $west] [llength $east]]
