# Clock of the partitions at the top, after the tree
#
# The tree builder aligns a partition's clock pin by the latest register that
# the partition's timing view gives, and that register is one of the flow
# table's F2 registers, which the partition's skew schedule clocks 50 ps
# late. The bulk of the partition's registers then came about 50 ps before
# the top's own (flat timing of the fourth top run: 461.3 to 490 ps against
# 489.6 to 570.4 ps at SS, core_clk skew 109.1 ps across both levels). Each
# partition's core_clk pin is delayed by the largest late offset of the
# partition's own schedule, so that its unscheduled registers meet the top's.
# Needs the procs of skew_schedule.tcl.

set ::partition_clock_tolerance 8.0
set ::partition_clock_rounds 6

proc partition_clock_delay {} {
  set delay 0.0
  foreach row [skew_rows fhrx_port] {
    set delay [expr {max($delay, [lindex $row 1])}]
  }
  return $delay
}

proc delay_partition_clocks {} {
  set block [ord::get_db_block]
  set scene [skew_scene SS]
  set delay [partition_clock_delay]

  set chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fhrx_port"} {
      continue
    }
    set sink [$inst findITerm core_clk]
    set pin [sta::db_to_sta_pin $sink]
    set chain [dict create group partition_clock offset $delay endpoints [list $pin] sinks [list $sink] \
                 cells {} pads 0 location [skew_location [list $sink]] path {} level -1 \
                 start [skew_arrival $pin $scene]]
    lappend chains $chain
  }
  if {![llength $chains]} {
    error "partition clock: no partition in the design"
  }

  # The pads are the schedule's, freed as there
  set barred {}
  foreach cell $::skew_pads {
    foreach lib_cell [get_lib_cells */[skew_lib_cell $cell]] {
      if {[get_property $lib_cell dont_use]} {
        lappend barred $lib_cell
      }
    }
  }
  if {[llength $barred]} {
    unset_dont_use $barred
  }

  # A driver at the pin, then pads at the chain's input end until each pin
  # is within the tolerance of its delay
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    skew_add chain BUFx4 [dict get $chain location]
    lset chains $index $chain
  }
  detailed_placement
  estimate_parasitics -placement
  for {set round 1} {$round <= $::partition_clock_rounds} {incr round} {
    set changed 0
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set pin [lindex [dict get $chain endpoints] 0]
      set miss [expr {[skew_arrival $pin $scene] - [dict get $chain start] - $delay}]
      if {$miss < -$::partition_clock_tolerance && [dict get $chain pads] < $::skew_most_pads} {
        set cell ""
        dict for {name pad} $::skew_pad_delays {
          if {$cell eq "" || abs($pad + $miss) < abs([dict get $::skew_pad_delays $cell] + $miss)} {
            set cell $name
          }
        }
        skew_add chain $cell [dict get $chain location]
        dict incr chain pads
        incr changed
      } elseif {$miss > $::partition_clock_tolerance && [dict get $chain pads]} {
        skew_drop chain
        incr changed
      }
      lset chains $index $chain
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  if {[llength $barred]} {
    set_dont_use $barred
  }

  foreach chain $chains {
    set pin [lindex [dict get $chain endpoints] 0]
    set now [skew_arrival $pin $scene]
    set moved [expr {$now - [dict get $chain start]}]
    puts [format "partition clock: %s from %.1f to %.1f ps at SS (%+.1f, planned %+.1f), %d cells" \
            [get_full_name $pin] [dict get $chain start] $now $moved $delay [llength [dict get $chain cells]]]
    if {abs($moved - $delay) > $::partition_clock_tolerance} {
      puts [format "partition clock: warning, %s misses its delay by %.1f ps" [get_full_name $pin] [expr {$moved - $delay}]]
    }
  }
}
