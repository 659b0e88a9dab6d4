# SRAM clock pins, bank arbiter and tracker bitmap chains retuned on the
# routed top, before the repair on extracted wires
#
# The skew schedule is built after the clock tree on placement estimates,
# within 8 ps of each plan at SS. Routing then moves the tree and the chains
# by different amounts: in the fifth top run the core_clk registers came
# 40 ps earlier than estimated and the SRAM chains 53 ps, and the SRAM clock
# pins ended at -111.1 to -73.8 ps against their plan of -80 ps, eight of
# them more than 15 ps early. In the clean sign-off run of commit 86a456d the
# bank arbiter group, whose chains were not retuned, lay at +35.6 to +70.0 ps
# against +60 ps: the pin registers of banks 3, 7, 11 and 15 came about
# 20 ps earlier than at the tree. In the layout of
# runs/2026-12-22-rtl-mends.rst the tracker bitmap group, not retuned
# either, lay at -55.8 to -36.0 ps against -40 ps, 17 of its 2,816
# endpoints up to 0.8 ps beyond the 15 ps. Each group is retuned in turn.
# A chain's last driver, beside its pins, is tuned to the mean miss of the
# pins that it clocks: one that misses its plan by more than the tolerance
# gets a pad ahead of it, or its pad is changed or taken out, and the
# touched nets are routed again in an incremental session. The pins are
# measured again on new extraction after each round. Needs the procs of
# skew_schedule.tcl.

set ::sram_eco_tolerance 5.0
set ::sram_eco_rounds 3
set ::sram_eco_least_pad 8.0
set ::sram_eco_groups {sram_clock bank_arbiter tracker_bitmap}

proc sram_eco_master {cell} {
  set master [[ord::get_db] findMaster [skew_lib_cell $cell]]
  if {$master eq "NULL"} {
    error "SRAM clock ECO: no cell [skew_lib_cell $cell]"
  }
  return $master
}

# The pad that comes nearest a delay, from the schedule's rough table
proc sram_eco_pad_for {delay} {
  set best ""
  dict for {cell time} $::skew_pad_delays {
    if {$best eq "" || abs($time - $delay) < abs([dict get $::skew_pad_delays $best] - $delay)} {
      set best $cell
    }
  }
  return $best
}

# The ECO pad ahead of a driver, or ""
proc sram_eco_pad_of {driver} {
  set upper [skew_driver_of [[skew_input_of $driver] getNet]]
  if {$upper ne "" && [string match sram_eco_* [[$upper getInst] getName]]} {
    return [$upper getInst]
  }
  return ""
}

proc sram_eco_pad_cell {pad} {
  regsub {_ASAP7_75t_L$} [[$pad getMaster] getName] "" cell
  return $cell
}

# Misses of the SRAM clock pins at SS, as {pin miss} pairs
proc sram_eco_misses {scheduled pins offset scene} {
  set reference [skew_reference $scheduled $scene]
  set misses {}
  foreach pin $pins {
    lappend misses $pin [expr {[skew_arrival $pin $scene] - $reference - $offset}]
  }
  return $misses
}

proc sram_eco_report {misses round} {
  set values [dict values $misses]
  set worst 0.0
  foreach value $values {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  puts [format "SRAM clock ECO: round %d, misses %.1f to %.1f ps at SS, worst %.1f ps" $round \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst]
}

proc retune_scheduled_clocks {eco_group} {
  set scene [skew_scene SS]
  set scheduled {}
  set pins {}
  set offset ""
  foreach row [skew_rows fhrx] {
    lassign $row group row_offset patterns
    foreach pin [skew_endpoints $group $patterns] {
      dict set scheduled [get_full_name $pin] $group
      if {$group eq $eco_group} {
        lappend pins $pin
      }
    }
    if {$group eq $eco_group} {
      set offset $row_offset
    }
  }
  if {![llength $pins]} {
    error "SRAM clock ECO: the schedule has no $eco_group pins at the top"
  }

  # The pads are the schedule's, freed as there
  set barred {}
  foreach cell [dict keys $::skew_pad_delays] {
    foreach lib_cell [get_lib_cells */[skew_lib_cell $cell]] {
      if {[get_property $lib_cell dont_use]} {
        lappend barred $lib_cell
      }
    }
  }
  if {[llength $barred]} {
    unset_dont_use $barred
  }

  set edits 0
  for {set round 1} {$round <= $::sram_eco_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set misses [sram_eco_misses $scheduled $pins $offset $scene]
    puts -nonewline "$eco_group: "
    sram_eco_report $misses $round

    # A chain's last driver may clock several pins, which move together:
    # the driver is tuned to their mean miss. Tree buffers are left alone.
    set by_driver {}
    set drivers {}
    dict for {pin miss} $misses {
      set driver [[skew_driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst]
      if {![string match skew_* [$driver getName]] && ![string match sram_eco_* [$driver getName]]} {
        continue
      }
      dict lappend by_driver [$driver getName] $miss
      dict set drivers [$driver getName] $driver
    }
    set todo {}
    dict for {name values} $by_driver {
      set miss [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {abs($miss) > $::sram_eco_tolerance} {
        lappend todo [dict get $drivers $name] $miss
      }
    }
    if {![llength $todo] || $round == $::sram_eco_rounds} {
      break
    }

    global_route -start_incremental
    foreach {driver miss} $todo {
      set pad [sram_eco_pad_of $driver]
      set now [expr {$pad eq "" ? 0.0 : [dict get $::skew_pad_delays [sram_eco_pad_cell $pad]]}]
      set wanted [expr {$now - $miss}]
      if {$pad eq "" && $wanted < $::sram_eco_least_pad} {
        if {$miss > 0} {
          puts [format "SRAM clock ECO: warning, %s is %.1f ps late and has no pad to take out" [$driver getName] $miss]
        } else {
          puts [format "SRAM clock ECO: %s is %.1f ps early, less than the least pad" [$driver getName] $miss]
        }
        continue
      }
      if {$wanted < $::sram_eco_least_pad} {
        # The pad goes, and the driver takes its input net
        set upper [[skew_input_of $pad] getNet]
        set net [skew_output_net $pad]
        set input [skew_input_of $driver]
        odb::dbInst_destroy $pad
        $input disconnect
        $input connect $upper
        odb::dbNet_destroy $net
      } elseif {$pad eq ""} {
        set input [skew_input_of $driver]
        insert_buffer -buffer_cell [skew_lib_cell [sram_eco_pad_for $wanted]] \
          -load_pins [sta::db_to_sta_pin $input] -location [skew_location [list $input]] \
          -buffer_name sram_eco_ -net_name sram_eco_net_
      } else {
        set cell [sram_eco_pad_for $wanted]
        if {$cell eq [sram_eco_pad_cell $pad]} {
          # The table gives no better pad: a neighbouring size by the sign
          set cells [dict keys $::skew_pad_delays]
          set sorted [lsort -command {apply {{a b} {
            expr {[dict get $::skew_pad_delays $a] < [dict get $::skew_pad_delays $b] ? -1 : 1}}}} $cells]
          set at [lsearch -exact $sorted $cell]
          set next [expr {$miss < 0 ? $at + 1 : $at - 1}]
          if {$next < 0 || $next >= [llength $sorted]} {
            continue
          }
          set cell [lindex $sorted $next]
        }
        $pad swapMaster [sram_eco_master $cell]
      }
      incr edits
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -verbose 0
  }

  if {[llength $barred]} {
    set_dont_use $barred
  }
  puts "SRAM clock ECO: $eco_group, $edits edits in [expr {min($round, $::sram_eco_rounds)}] rounds"
}

proc retune_sram_clocks {} {
  foreach group $::sram_eco_groups {
    retune_scheduled_clocks $group
  }
}
