# Hold-buffer area by group, SLVT share and utilization of a level's final layout

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set level $::env(LEVEL)
if {![file exists $::env(DATABASE)]} {
  fail "no database $::env(DATABASE)"
  puts "Area check of $level: $failures failures"
  exit 1
}
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Damaged by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

# Cell area and Vt mix
# Hard macros are not cells. Taps count toward the area but not toward the
# Vt mix, and fillers and decaps toward neither.
set cell_area 0.0
set cells 0
set vt_counts {SL 0 L 0 R 0}
set no_vt {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_(SL|L|R)$} $name -> vt]} {
    dict incr vt_counts $vt
  } else {
    lappend no_vt [$inst getName]
  }
}
if {[llength $no_vt]} {
  fail "[llength $no_vt] cells have no Vt suffix, such as [lindex $no_vt 0]"
}
if {$cells == 0 || $cell_area <= 0} {
  fail "no cells in $::env(DATABASE)"
  puts "Area check of $level: $failures failures"
  exit 1
}

# SLVT share
set slvt_limit $::env(SLVT_LIMIT)
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
puts [format "%s_slvt_share: %.1f%% of %d cells are SLVT (LVT %d, RVT %d), limit at most %s%%" $level $slvt_share \
  $cells [dict get $vt_counts L] [dict get $vt_counts R] $slvt_limit]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% is over %s%%" $slvt_share $slvt_limit]
}

# Utilization, cells with taps over the core
if {$::env(UTILIZATION_LIMIT) ne ""} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization_limit $::env(UTILIZATION_LIMIT)
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "%s_utilization: %.1f%%, %.1f um2 of cells with taps in a core of %.1f um2, limit at most %s%%" \
    $level $utilization $cell_area $core_area $utilization_limit]
  if {$utilization > $utilization_limit} {
    fail [format "utilization %.1f%% is over %s%%" $utilization $utilization_limit]
  }
}

# Hold buffers
set hold_limit $::env(HOLD_LIMIT)
set hold_area 0.0
foreach inst $hold_buffers {
  set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s_hold_area: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells, limit under %s%%" \
  $level [llength $hold_buffers] $hold_area $hold_share $cell_area $hold_limit]
if {$hold_share >= $hold_limit} {
  fail [format "hold buffers take %.2f%% of the cell area, not under %s%%" $hold_share $hold_limit]
}

# Sinks of each hold buffer
# A buffer's sinks are the first pins past the buffers that it drives, hold
# buffers or not, and the output ports on the way.
set sinks_of {}
proc buffer_sinks {inst} {
  global sinks_of
  if {[dict exists $sinks_of $inst]} {
    return [dict get $sinks_of $inst]
  }
  dict set sinks_of $inst {}
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer [$load getMaster]]} {
        lappend sinks {*}[buffer_sinks $load]
      } else {
        lappend sinks [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list bterm $bterm]
      }
    }
  }
  set sinks [lsort -unique $sinks]
  dict set sinks_of $inst $sinks
  return $sinks
}

# Scheduled registers of this level, by instance or pin pattern
set schedule [open $::env(SKEW_SCHEDULE)]
set header [gets $schedule]
if {$header ne "group,level,offset_ps,endpoints"} {
  fail "$::env(SKEW_SCHEDULE) starts with '$header', not the schedule's header"
}
set scheduled {}
while {[gets $schedule line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    fail "unparsed schedule line '$line'"
    continue
  }
  if {[lindex $fields 1] eq $level} {
    lappend scheduled {*}[lindex $fields 3]
  }
}
close $schedule

proc pin_instance {name} {
  if {[regexp {^(.*)/[^/]+$} $name -> inst]} {
    return $inst
  }
  return ""
}

proc is_scheduled {pin_name} {
  global scheduled
  set inst [pin_instance $pin_name]
  foreach pattern $scheduled {
    if {[string first / $pattern] >= 0} {
      if {[string match $pattern $pin_name]} {
        return 1
      }
    } elseif {$inst ne "" && [string match $pattern $inst]} {
      return 1
    }
  }
  return 0
}

# The worst hold path to a pin, or through it where the pin is no endpoint
proc hold_path {pin} {
  foreach option {-to -through} {
    set paths [find_timing_paths $option $pin -path_delay min]
    if {[llength $paths]} {
      return [lindex $paths 0]
    }
  }
  return ""
}

# Groups
# A sink pin is judged by itself first, and then by its worst hold path. The
# groups are tried in the order of the plan's tables, and the first that
# fits wins.
set groups {
  sram "SRAM inputs"
  scan "scan chain links"
  boundary "level boundary"
  ratio "2:1 paths"
  scheduled "neighbours of scheduled flops"
  other "other short paths"
  untimed "no timed path"
}
set group_order [dict keys $groups]

proc pin_group {sink path} {
  global level
  lassign $sink kind object
  if {$kind eq "iterm"} {
    set master [[$object getInst] getMaster]
    if {[$master getName] eq "fakeram7_2048x39"} {
      return sram
    }
    if {[regexp {^SDF} [$master getName]] && [[$object getMTerm] getName] eq "SI"} {
      return scan
    }
    if {[$master isBlock] && [string match scan_in* [[$object getMTerm] getName]]} {
      return scan
    }
  }
  if {$path eq ""} {
    return untimed
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {![get_property $end is_port]} {
    set end_master [get_property [get_cells -of_objects $end] ref_name]
    if {$end_master eq "fakeram7_2048x39"} {
      return sram
    }
    if {[string match SDF* $end_master] && [get_property $end lib_pin_name] eq "SI"} {
      return scan
    }
  }
  if {$level eq "fhrx_port" && [get_property $start is_port]} {
    return boundary
  }
  if {$level eq "fhrx" && [regexp {^u_port[0-9]+$} [pin_instance $start_name]]} {
    return boundary
  }
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
  }
  if {[lsort $clocks] eq {cfg_clk core_clk}} {
    return ratio
  }
  if {[is_scheduled $start_name] || [is_scheduled $end_name]} {
    return scheduled
  }
  return other
}

set sinks {}
foreach inst $hold_buffers {
  foreach sink [buffer_sinks $inst] {
    dict set sinks $sink ""
  }
}

proc sta_pin {sink} {
  lassign $sink kind object
  if {$kind eq "iterm"} {
    return [sta::db_to_sta_pin $object]
  }
  return [sta::find_pin [$object getName]]
}

# Timing in each mode
# The first SDC is the functional mode. Sinks that it leaves untimed, such as
# the synchronizers' first stages and the scan enable, are looked up in the
# later modes, which are read only once the first is done with.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set modes $::env(SDC_FILES)
set pending [dict keys $sinks]
set mode_index 0
foreach sdc $modes {
  if {$mode_index > 0} {
    set mode mode$mode_index
    set_mode $mode
    define_scene $mode -mode $mode -liberty [lmap lib [get_libs *] { get_name $lib }]
    read_sdc -mode $mode $sdc
  } else {
    read_sdc $sdc
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  set left {}
  foreach sink $pending {
    set pin [sta_pin $sink]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "sink [[lindex $sink 1] getName] has no timing pin"
      continue
    }
    set path [hold_path $pin]
    set group [pin_group $sink $path]
    if {$group eq "untimed"} {
      lappend left $sink
    } else {
      dict set sinks $sink $group
    }
  }
  set pending $left
  incr mode_index
}
foreach sink $pending {
  dict set sinks $sink [pin_group $sink ""]
}

# Area by group
# A buffer whose sink pins fall into several groups is counted whole in the
# group that holds most of them, the earlier one in table order on a tie.
# Such buffers are also counted apart.
set group_area {}
set group_buffers {}
set group_sinks {}
foreach group $group_order {
  dict set group_area $group 0.0
  dict set group_buffers $group 0
  dict set group_sinks $group 0
}
dict for {sink group} $sinks {
  dict incr group_sinks $group
}
set shared 0
set shared_area 0.0
set unloaded 0
set into_partitions 0
set into_partitions_area 0.0
foreach inst $hold_buffers {
  set area [master_area [$inst getMaster]]
  set found {}
  set partition_pins 0
  foreach sink [buffer_sinks $inst] {
    dict incr found [dict get $sinks $sink]
    lassign $sink kind object
    if {$kind eq "iterm" && [regexp {^u_port[0-9]+$} [[$object getInst] getName]]} {
      incr partition_pins
    }
  }
  set chosen other
  set most 0
  foreach group $group_order {
    if {[dict exists $found $group] && [dict get $found $group] > $most} {
      set chosen $group
      set most [dict get $found $group]
    }
  }
  if {![dict size $found]} {
    incr unloaded
  } elseif {[dict size $found] > 1} {
    incr shared
    set shared_area [expr {$shared_area + $area}]
  }
  dict incr group_buffers $chosen
  dict set group_area $chosen [expr {[dict get $group_area $chosen] + $area}]
  if {$chosen eq "other" && $partition_pins > 0 && $partition_pins == [llength [buffer_sinks $inst]]} {
    incr into_partitions
    set into_partitions_area [expr {$into_partitions_area + $area}]
  }
}

puts [format "  %-31s %8s %10s %10s %8s" group buffers "sink pins" "area um2" "of cells"]
foreach group $group_order {
  if {$group eq "untimed" && [dict get $group_sinks untimed] == 0} {
    continue
  }
  puts [format "  %-31s %8d %10d %10.1f %7.2f%%" [dict get $groups $group] [dict get $group_buffers $group] \
    [dict get $group_sinks $group] [dict get $group_area $group] [expr {100.0 * [dict get $group_area $group] / $cell_area}]]
}
puts [format "  %-31s %8d %10d %10.1f %7.2f%%" total [llength $hold_buffers] [dict size $sinks] $hold_area $hold_share]
puts [format "  %d buffers (%.1f um2) feed sink pins of more than one group and are counted where most of them lie" $shared $shared_area]
if {$into_partitions} {
  puts [format "  %d of the other buffers (%.1f um2) drive partition inputs alone" $into_partitions $into_partitions_area]
}
if {$unloaded} {
  puts "  $unloaded buffers drive no pin and are counted as other short paths"
}
if {[dict get $group_sinks untimed]} {
  puts "  [dict get $group_sinks untimed] sink pins are timed in no mode"
}

puts "Area check of $level: $failures failures"
if {$failures} {
  exit 1
}
