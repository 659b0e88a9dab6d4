# ECO on the routed top: faster hold buffers on the sym_* input paths
#
# Flat timing of both levels counts an input's budget from the mean clock
# arrival of every flop of both levels, about 20 ps later at SS than the
# mean of the top's own flops that the flow's repair counts from. The paths
# from the symbol timing inputs (sym_*) to the u_sym registers carry hold
# buffers for the input's minimum delay of 0, and in the routed top of
# commit 12e22ec the worst of them missed setup at SS by 1.3 ps in flat
# timing while the top alone met it by 16.5 ps.
#
# This stage swaps the hold buffers on the worst setup path to each such
# endpoint from RVT to LVT, a change of master with the same footprint and
# pins, so placement and wiring stay as routed. A swap stands only while
# the worst hold check through the buffer keeps HOLD_FLOOR ps at the fast
# corner; it is undone otherwise. Endpoints with SETUP_TARGET ps of setup
# slack or more at the slow corner are left alone.
#
# Inputs (environment): SLOW_LIBS, FAST_LIBS, PLATFORM_DIR, DATABASE (read
# and written in place), SPEF_FILE (written), SDC_FILE, ENDPOINTS (pin patterns), SETUP_TARGET
# and HOLD_FLOOR (ps), LOG_FILE.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
# The timing sees an extraction only through a SPEF file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set floor $::env(HOLD_FLOOR)
set target $::env(SETUP_TARGET)
set log [open $::env(LOG_FILE) w]
proc say {line} {
  puts $line
  puts $::log $line
}

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args] 0]
}

proc path_slack {path} {
  if {$path eq ""} {
    return inf
  }
  return [get_property $path slack]
}

set block [ord::get_db_block]
set swapped 0
set endpoints 0
foreach pattern $::env(ENDPOINTS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "input hold ECO: no pin matches $pattern"
  }
  foreach pin $pins {
    set path [worst_path -to $pin -path_delay max -corner slow]
    set before [path_slack $path]
    if {$before >= $target} {
      continue
    }
    incr endpoints
    set insts {}
    foreach point [get_property $path points] {
      set inst_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[string match hold* $inst_name] && [lsearch -exact $insts $inst_name] < 0} {
        lappend insts $inst_name
      }
    }
    foreach inst_name $insts {
      set inst [$block findInst $inst_name]
      set master [$inst getMaster]
      set old [$master getName]
      if {![regsub {_R$} $old {_L} new]} {
        continue
      }
      set new_master [[ord::get_db] findMaster $new]
      if {$new_master eq "NULL"} {
        error "input hold ECO: no master $new"
      }
      $inst swapMaster $new_master
      set hold [path_slack [worst_path -through [get_pins $inst_name/Y] -path_delay min -corner fast]]
      if {$hold < $floor} {
        $inst swapMaster $master
        say [format "kept    %-12s %s: hold at FF would be %.1f ps" $inst_name $old $hold]
      } else {
        incr swapped
        say [format "swapped %-12s %s to %s, hold at FF through it %.1f ps" $inst_name $old $new $hold]
      }
    }
    set after [path_slack [worst_path -to $pin -path_delay max -corner slow]]
    say [format "setup at SS %-40s %7.1f -> %7.1f ps" [get_full_name $pin] $before $after]
  }
}
say "$endpoints endpoints under $target ps of setup slack at SS, $swapped hold buffers swapped to LVT"
close $log

write_db $::env(DATABASE).eco
file rename -force $::env(DATABASE).eco $::env(DATABASE)
