# Placement guides of the top, before the first global placement

source flow/common/scan.tcl

# Registers that the given ports reach, through buffers and inverters, and
# from an input port also forward through logic
proc port_registers {ports} {
  set found {}
  foreach port $ports {
    set nets [list [$port getNet]]
    for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
      set net [lindex $nets $i]
      if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
        } elseif {[scan_is_repeater $inst] || ([$port getIoType] eq "INPUT" && [$iterm isInputSignal])} {
          foreach next [$inst getITerms] {
            if {[$next getNet] ne "NULL" && [$next getNet] ni $nets && [[$next getMTerm] getSigType] eq "SIGNAL"
                && ([scan_is_repeater $inst] || [$next isOutputSignal])} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Logic that feeds only the given cells, found backwards from them
proc feeding_logic {cells} {
  set members {}
  foreach inst $cells {
    dict set members $inst 1
  }
  set queue $cells
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [dict exists $members $driver] || [[$driver getMaster] isBlock]
          || [$driver findITerm CLK] ne "NULL"} {
        continue
      }
      set alone 1
      foreach out [$driver getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$out getNet] getBTerms]]} {
          set alone 0
        }
        foreach load [[$out getNet] getITerms] {
          if {[$load getInst] ne $driver && ![dict exists $members [$load getInst]]} {
            set alone 0
          }
        }
      }
      if {$alone} {
        dict set members $driver 1
        lappend queue $driver
      }
    }
  }
  return [dict keys $members]
}

# Port registers
# The drain and report streams come straight from registers at the east
# edge, the drain requests and the symbol timing bus go straight into
# registers at their edges. The logic between such a register and its port
# stands with it, so that any long wire lies on the register's far side,
# within a full cycle, and the port keeps only the short hop to its pin. A
# guide is a fence, which keeps all other cells out, so each strip is no
# wider than its cells need.
proc edge_guide {name side pattern width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  set cells [feeding_logic [port_registers $ports]]
  set depth [expr {round($width * $dbu)}]
  switch $side {
    east {
      set box [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]
    }
    south {
      set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]
    }
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Guide %s: %d cells, %.1f um2, in a strip of %.1f um along the %s edge" \
    $name [llength $cells] $area $width $side]
}

edge_guide drain_report east {^(drain_|rpt_)} 12.0
edge_guide symbol_time south {^sym_} 6.0
