# Floorplan and scan check of the placed top against its flow settings

source flow/common/scan.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Settings of the top's flow configuration
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set ::env(SCAN_CLOCK_ROOTS) [dict get $settings SCAN_CLOCK_ROOTS]

read_db $::env(DATABASE)
if {[info exists ::env(CHECK_CASE)]} {
  puts "Damaged by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set partitions {}
set banks {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [scan_plain_name $inst]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {$master eq "fhrx_port" && [regexp {^u_port([0-9]+)$} $name -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq "fakeram7_2048x39" && [regexp {^u_bank([0-9]+)\.u_ram$} $name -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $partitions] != 8 || [dict size $banks] != 16 || [llength $macros] != 24} {
  fail "[dict size $partitions] partitions, [dict size $banks] banks and [llength $macros] macros, not 8, 16 and 24"
}

# Macro grid: sites across, the 2.16 um pitch upright, and a legal orientation
foreach macro $macros {
  set box [$macro getBBox]
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) || [$box yMin] % round(2.16 * $dbu)} {
    fail "macro [$macro getName] at ([um [$box xMin]], [um [$box yMin]]) is off the macro grid"
  }
}

# Partition stack
# One column on the west side, port 0 at the north, upright with the MAC
# pins facing west, and the core exactly as tall as the stack.
set stack_left [[dict get $partitions 0] getBBox]
set stack_left [$stack_left xMin]
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $partitions $index]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "partition $index has orientation [$inst getOrient], not R0"
  }
  if {[$box xMin] != $stack_left} {
    fail "partition $index is not in the column at x = [um $stack_left]"
  }
  if {$index == 0 && [$box yMax] != [$core yMax]} {
    fail "partition 0 does not reach the north edge of the core"
  }
  if {$index == 7 && [$box yMin] != [$core yMin]} {
    fail "partition 7 does not reach the south edge of the core"
  }
  if {$index > 0} {
    set channel [expr {[[[dict get $partitions [expr {$index - 1}]] getBBox] yMin] - [$box yMax]}]
    if {$channel < 0 || $channel > 12 * $dbu} {
      fail [format "channel above partition %d is %.2f um, not 0 to 12 um" $index [um $channel]]
    }
  }
}
if {[um [expr {$stack_left - [$core xMin]}]] > [dict get $settings WEST_STRIP] + 0.06} {
  fail "the partition column is [um [expr {$stack_left - [$core xMin]}]] um from the west edge of the core"
}
foreach macro $macros {
  if {[[$macro getBBox] xMax] <= $stack_left} {
    fail "macro [$macro getName] lies west of the partition column"
  }
}

# Bank field
# Pair j holds banks 2j (west, mirrored) and 2j + 1 (east, upright), with
# their pins facing the channel between them. Pairs 0 to 3 form the north
# row and 4 to 7 the south row, west to east, all east of the partitions.
set stack_right [[[dict get $partitions 0] getBBox] xMax]
for {set pair 0} {$pair < 8} {incr pair} {
  set west [dict get $banks [expr {2 * $pair}]]
  set east [dict get $banks [expr {2 * $pair + 1}]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "pair $pair has orientations [$west getOrient] and [$east getOrient], not MY and R0, so its pins do not face each other"
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box xMax] >= [$east_box xMin]} {
    fail "pair $pair is not side by side, west bank first"
  }
  if {[$west_box xMin] <= $stack_right} {
    fail "pair $pair is not east of the partitions"
  }
  set row_mate [dict get $banks [expr {($pair + 4) % 8 * 2}]]
  set north [expr {$pair < 4}]
  if {$north && [$west_box yMin] <= [[$row_mate getBBox] yMin]} {
    fail "pair $pair is not in the north row"
  }
  if {$pair % 4} {
    set previous [[dict get $banks [expr {2 * $pair - 1}]] getBBox]
    if {[$previous yMin] != [$west_box yMin] || [$previous xMax] >= [$west_box xMin]} {
      fail "pair $pair does not follow pair [expr {$pair - 1}] to the east in its row"
    }
  }
}

# Channels
# Between two macros that face each other, a channel either holds rows for
# logic, and is then at least 14 um wide inside the row halos so that its
# rows get taps, or is at most 12 um wide and holds no cells.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
proc cells_in {left bottom right top} {
  global block
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      incr found
    }
  }
  return $found
}
set channels 0
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a eq $b || [$box_b xMin] < [$box_a xMax]} {
      continue
    }
    # b faces a across a channel to the east when their sides overlap and no
    # other macro stands between them
    set bottom [expr {max([$box_a yMin], [$box_b yMin])}]
    set top [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$top <= $bottom} {
      continue
    }
    set left [$box_a xMax]
    set right [$box_b xMin]
    set between 0
    foreach c $macros {
      set box_c [$c getBBox]
      if {$c ne $a && $c ne $b && [$box_c xMin] < $right && $left < [$box_c xMax] && [$box_c yMin] < $top && $bottom < [$box_c yMax]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    incr channels
    set width [expr {$right - $left}]
    set inside [expr {$width - 2 * $halo_x}]
    if {$width > 12 * $dbu && $inside < 14 * $dbu} {
      fail [format "channel of %.2f um between %s and %s is neither plain nor wide enough for tapped rows" \
        [um $width] [$a getName] [$b getName]]
    }
    if {$width <= 12 * $dbu && [cells_in $left $bottom $right $top]} {
      fail [format "plain channel of %.2f um between %s and %s holds cells" [um $width] [$a getName] [$b getName]]
    }
  }
}
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a eq $b || [$box_b yMin] < [$box_a yMax]} {
      continue
    }
    set left [expr {max([$box_a xMin], [$box_b xMin])}]
    set right [expr {min([$box_a xMax], [$box_b xMax])}]
    if {$right <= $left} {
      continue
    }
    set width [expr {[$box_b yMin] - [$box_a yMax]}]
    if {$width > 12 * $dbu && $width - 2 * $halo_y < 14 * $dbu} {
      fail [format "channel of %.2f um between %s and %s is neither plain nor wide enough for tapped rows" \
        [um $width] [$a getName] [$b getName]]
    }
    if {$width <= 12 * $dbu && [cells_in $left [$box_a yMax] $right [$box_b yMin]]} {
      fail [format "plain channel of %.2f um between %s and %s holds cells" [um $width] [$a getName] [$b getName]]
    }
  }
}

# Keep-outs: every cell inside the core, and none in a macro's row halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "cell [$inst getName] lies outside the core"
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      fail "cell [$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# Utilization of the rows, against the placer's target density
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$utilization > 100 * [dict get $settings PLACE_DENSITY]} {
  fail [format "rows are %.1f%% full, over the placement density of %s" $utilization [dict get $settings PLACE_DENSITY]]
}

# Routing layers: signals and their pins on M2 to M7, supply straps up to M9
set lowest [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set highest [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not M9 under the bumps"
        }
      } elseif {$level < $lowest || $level > $highest} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Pin sides
# West: each MAC group level with its partition. East: drain and reports.
# North: the register slave. South: symbol timing, core clock and test.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[regexp {^(?:mac([0-7])_|rx_clk([0-7])$|rx_rst_n([0-7])$)} $name -> mac clock reset]} {
    set port [string trim "$mac$clock$reset"]
    set level [[dict get $partitions $port] getBBox]
    if {[$box xMin] != [$die xMin] || [$box yMin] < [$level yMin] || [$box yMax] > [$level yMax]} {
      fail "pin $name is not on the west edge level with partition $port"
    }
  } elseif {[regexp {^(drain_|rpt_)} $name]} {
    if {[$box xMax] != [$die xMax]} {
      fail "pin $name is not on the east edge"
    }
  } elseif {[regexp {^(s_axil_|cfg_clk_out$|cfg_rst_n$)} $name]} {
    if {[$box yMax] != [$die yMax]} {
      fail "pin $name is not on the north edge"
    }
  } elseif {[regexp {^(sym_|core_clk$|core_rst_n$|scan_)} $name]} {
    if {[$box yMin] != [$die yMin]} {
      fail "pin $name is not on the south edge"
    }
  } else {
    fail "pin $name has no side in the floorplan"
  }
}

# Scan chains
# The partitions' chains run from the top's ports to theirs through port
# buffers and repair buffers or inverter pairs alone. The top's own chains
# keep to one clock domain each and to the settings.
proc through_buffers {net bterm} {
  set seen {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL" || [dict exists $seen [$net getName],$inverted]} {
      continue
    }
    dict set seen [$net getName],$inverted 1
    if {$bterm in [$net getBTerms] && !$inverted} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        continue
      }
      set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
      foreach other [$inst getITerms] {
        if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal])} {
          lappend queue [$other getNet] $flip
        }
      }
    }
  }
  return 0
}
for {set port 0} {$port < 8} {incr port} {
  set inst [dict get $partitions $port]
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $port + $chain}]
    foreach {top_pin inner} [list "scan_in\[$index\]" "scan_in\[$chain\]" "scan_out\[$index\]" "scan_out\[$chain\]"] {
      if {![through_buffers [[$inst findITerm $inner] getNet] [$block findBTerm $top_pin]]} {
        fail "$top_pin does not reach partition $port at $inner"
      }
    }
  }
}
set domain_of_chain {}
dict for {domain indexes} [dict get $settings SCAN_CHAINS] {
  foreach index $indexes {
    dict set domain_of_chain $index $domain
  }
}
set synchronizers [scan_synchronizer_prefixes $block]
set on_chain {}
set top_chains 0
dict for {index chain} [scan_trace_chains $block] {
  lassign $chain cells end
  if {![dict exists $domain_of_chain $index]} {
    if {[llength $cells]} {
      fail "scan_in\[$index\] starts a chain of the top's registers, which the settings do not list"
    }
    continue
  }
  incr top_chains
  set domain [dict get $domain_of_chain $index]
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end', not scan_out\[$index\]"
  }
  set mixed 0
  foreach cell $cells {
    dict set on_chain [$cell getName] 1
    if {[scan_clock_port $cell] ne $domain} {
      incr mixed
    }
    if {[scan_is_synchronizer [scan_plain_name $cell] $synchronizers]} {
      fail "chain $index holds synchronizer stage [$cell getName]"
    }
  }
  if {$mixed} {
    fail "chain $index on $domain holds $mixed registers of another clock"
  }
  # A register next to a scan port counts as a port register in the
  # functional mode, so a chain neither starts nor ends on a register with
  # a scheduled clock offset.
  foreach {place cell} [list first [lindex $cells 0] last [lindex $cells end]] {
    if {$cell eq ""} {
      continue
    }
    foreach pattern [dict get $settings SCAN_OWN_SEGMENTS] {
      if {[string match $pattern [scan_plain_name $cell]]} {
        fail "chain $index has the scheduled register [scan_plain_name $cell] $place"
        break
      }
    }
  }
  puts "Chain $index on $domain: [llength $cells] registers"
}
if {$top_chains != [dict size $domain_of_chain]} {
  fail "$top_chains chains of the top's own registers, not [dict size $domain_of_chain]"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    fail "scan register [$inst getName] is on no chain"
  }
}

puts [format "Top floorplan check: core %.2f x %.2f um, %d channels between macros, rows %.1f%% full, %d failures" \
  [um [$core dx]] [um [$core dy]] $channels $utilization $failures]
if {$failures} {
  exit 1
}
