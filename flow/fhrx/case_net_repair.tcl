# Slew repair of the nets that constant test inputs drive, on the routed top
#
# scan_mode and scan_en are held by case analysis in both modes, so timing
# sees no transition on the nets behind them and repair leaves them as they
# are. Sign-off's electrical check still measures their slew: in the clean
# sign-off run of commit 86a456d the net from scan_mode to the select input
# of the core_clk test clock mux, an INVx1 driving about 130 um of wire, had
# 208.8 ps at SS against 200 ps. Here the case analysis on those ports is
# lifted in the functional mode, the design's slew and capacitance are
# repaired, the touched nets are routed again in an incremental session, and
# the case analysis is set back. Called after the last repair on extracted
# wires; its argument is a list of port and value pairs, as the functional
# constraints set them.

# Nets from the ports through their repeaters: buffers and inverters
proc case_net_tree {ports} {
  set nets {}
  set todo {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "case net repair: no net on port $port"
    }
    lappend todo [$bterm getNet]
  }
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [sta::db_inst_to_sta [$iterm getInst]]
      if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Worst slew at the input pins on those nets, in ps
proc case_net_slews {ports} {
  set worst 0.0
  set at ""
  foreach net [case_net_tree $ports] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
          set at [get_full_name $pin]
        }
      }
    }
  }
  return [format "%.1f ps at %s" $worst $at]
}

proc repair_case_held_nets {held} {
  set ports [dict keys $held]
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  unset_case_analysis [get_ports $ports]
  puts "case net repair: worst slew behind [join $ports {, }] before repair [case_net_slews $ports]"

  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route -verbose 0

  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "case net repair: worst slew behind [join $ports {, }] after repair [case_net_slews $ports]"
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}
