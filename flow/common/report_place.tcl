# Size and timing of a placed level at the slow corner

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells by kind, and the Vt mix of the logic
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind registers
  } elseif {[regexp {^ICG} $name]} {
    set kind clock_gates
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind ne "taps" && $kind ne "macros"} {
    regexp {_([A-Z]+)$} $name -> vt
    dict incr vts $vt
  }
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set taps [expr {[dict exists $counts taps] ? [dict get $counts taps] : 0}]
puts [format "cells %d (without taps %d), area %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cells [expr {$cells - $taps}] $total_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100 * $total_area / $core_area}]]
dict for {kind count} $counts {
  puts [format "  %-12s %6d %9.1f um2" $kind $count [dict get $areas $kind]]
}
set logic [tcl::mathop::+ {*}[dict values $vts]]
dict for {vt count} $vts {
  puts [format "  Vt %-4s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $logic}]]
}

# Setup and hold by clock, with ideal clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    if {$worst eq ""} {
      puts [format "%-10s %-5s no paths" $name $check]
    } else {
      puts [format "%-10s %-5s worst %8.1f ps  total negative %10.1f ps" $name $check $worst $total]
    }
  }
}
