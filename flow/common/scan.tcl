# Scan procedures for the swap, the stitch and the checks

# Plain flip-flops and their scan twins, by drive strength
set ::scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# Instance names as the netlist writes them, without the escapes that the
# database keeps before brackets
proc scan_plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Register paths of the synchronizer wrappers. Both wrappers name their first
# stage meta_q and hold nothing but their own stages, so every register that
# sits beside a meta_q in the flat netlist belongs to a synchronizer.
proc scan_synchronizer_prefixes {block} {
  set prefixes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.meta_q(\[[0-9]+\])?(\$.*)?$} [scan_plain_name $inst] -> prefix]} {
      dict set prefixes $prefix 1
    }
  }
  return [dict keys $prefixes]
}

proc scan_is_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    set head "$prefix."
    if {[string first $head $name] == 0 && [string first . [string range $name [string length $head] end]] < 0} {
      return 1
    }
  }
  return 0
}

# The port that clocks a register, found by walking back from its clock pin
# through buffers, inverters and clock gates. SCAN_CLOCK_ROOTS may list
# pairs of an instance pattern and a domain name, for cells such as test
# clock muxes that end the walk with their own domain.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[info exists ::env(SCAN_CLOCK_ROOTS)]} {
      foreach {pattern domain} $::env(SCAN_CLOCK_ROOTS) {
        if {[string match $pattern [scan_plain_name $cell]]} {
          return $domain
        }
      }
    }
    set clock_input [$cell findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set clock_input $iterm
        }
      }
      if {$clock_input eq ""} {
        return ""
      }
    }
    set net [$clock_input getNet]
  }
  return ""
}

# A buffer or inverter: one input, one output and no clock
proc scan_is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL"}
}

# The nets that a net reaches through buffers and inverters, itself included
proc scan_net_and_repeats {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [scan_is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# The chains as stitched: for each scan_in port, its registers in order up
# to the scan_out port that the last one drives, through any buffers that
# placement and repair put in the links.
proc scan_trace_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set cells {}
    set end ""
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength $cells] <= [llength [$block getInsts]]} {
      set next ""
      foreach reached [scan_net_and_repeats $net] {
        foreach out [$reached getBTerms] {
          if {[string match scan_out* [$out getName]]} {
            set end [$out getName]
          }
        }
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend cells $next
      set net [[$next findITerm QN] getNet]
    }
    dict set chains $index [list $cells $end]
  }
  return $chains
}
