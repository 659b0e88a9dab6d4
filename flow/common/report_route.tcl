# Clock trees, slack at both corners, Vt mix and hold buffers of a level
# after its clock tree

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
source $::env(RC_FILE)

# Wires first, so that the port budgets count from the mean clock arrival
# on these parasitics, as at sign-off. The router's timing sees an extraction
# only through a SPEF file.
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -$::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Cell area by kind, without fillers and decaps
set area 0.0
set hold_area 0.0
set holds 0
set cells 0
set vts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $size}]
  if {[string match hold* [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $size}]
  }
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    regexp {_([A-Z]+)$} $name -> vt
    dict incr vts $vt
  }
}
puts [format "cells %d without taps, area %.1f um2 with taps, utilization %.1f%%" $cells $area [expr {100 * $area / $core_area}]]
puts [format "hold buffers %d, %.1f um2, %.1f%% of the cell area" $holds $hold_area [expr {100 * $hold_area / $area}]]
dict for {vt count} $vts {
  puts [format "Vt %-4s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Latency of the registers' clock pins, midway between early and late
# The sinks come from the sign-off procedures that the SDC sources for its
# port budgets, so these are the arrivals that the budgets count from. That
# procedure exists only in the version for the router, not in OpenSTA's.
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {corner pins} [::clock_arrival::sinks $name] {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-9s %-5s latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f ps over %d registers" \
      $name $corner $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}] [llength $times]]
  }
}

# Setup and hold by clock and corner
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check side} {setup max hold min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -corner $corner -path_group $name -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq ""} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        puts [format "%-5s %-9s %-5s no paths" $corner $name $check]
      } else {
        puts [format "%-5s %-9s %-5s worst %8.1f ps  total negative %9.1f ps  failing %d" $corner $name $check $worst $total $failing]
      }
    }
  }
}
