# Floorplan and scan check of a placed level against its flow settings

source flow/common/scan.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Settings of the level's flow configuration
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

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

# Utilization
# The core is sized for the target with the synthesized cells counted as
# scan flops. Taps add about half a point, and port buffers and placement
# repair about two more, while timing repair after the clock tree is still to
# come. So the placed level is held within 4 points above the target and one
# below it, which covers rounding the core up to whole rows and sites.
set target $::env(TARGET_UTILIZATION)
if {[dict get $settings CORE_UTILIZATION] != $target} {
  fail "CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION], not $target"
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < $target - 1 || $utilization > $target + 4} {
  fail [format "utilization %.1f%% is outside %s%% -1/+4" $utilization $target]
}

# Outline: the target aspect ratio (height over width), with the core inside
# the margin
set aspect_target $::env(TARGET_ASPECT_RATIO)
if {[dict get $settings CORE_ASPECT_RATIO] != $aspect_target} {
  fail "CORE_ASPECT_RATIO is [dict get $settings CORE_ASPECT_RATIO], not $aspect_target"
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $aspect_target) > 0.01} {
  fail [format "core aspect ratio %.3f, not %s" $aspect $aspect_target]
}
set margin [expr {round([dict get $settings CORE_MARGIN] * $dbu)}]
if {[$core xMin] - [$die xMin] < $margin || [$core yMin] - [$die yMin] < $margin
    || [$die xMax] - [$core xMax] < $margin || [$die yMax] - [$core yMax] < $margin} {
  fail "the core comes closer than [dict get $settings CORE_MARGIN] um to the die edge"
}

# Keep-outs: every cell inside the core, and none in a macro's halo
set halo 0
if {[dict exists $settings MACRO_PLACE_HALO]} {
  set halo [expr {round([lindex [dict get $settings MACRO_PLACE_HALO] 0] * $dbu)}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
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
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "cell [$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# Routing layers: the flow's top layer and every supply wire and pin within
# the specification's limits, and the supply pins on the top supply layer
set limits {}
set file [open $::env(LIMITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> name value]} {
    dict set limits $name $value
  }
}
close $file
set top_layer [[$tech findLayer [dict get $limits top_layer]] getRoutingLevel]
set supply_layer [[$tech findLayer [dict get $limits top_supply_layer]] getRoutingLevel]
if {[[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel] > $top_layer} {
  fail "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] is above [dict get $limits top_layer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_layer} {
        fail "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set on_supply_layer 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > ($supply ? $supply_layer : $top_layer)} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {$level == $supply_layer} {
        set on_supply_layer 1
      }
    }
  }
  if {$supply && !$on_supply_layer} {
    fail "supply pin [$bterm getName] has no shape on [dict get $limits top_supply_layer]"
  }
}

# Pin sides: the MAC stream on the west edge, all other signals on the east
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set west [expr {[string match mac_* $name] || $name in {rx_clk rx_rst_n}}]
  set box [$bterm getBBox]
  if {$west && [$box xMin] != [$die xMin]} {
    fail "pin $name is not on the west edge"
  }
  if {!$west && [$box xMax] != [$die xMax]} {
    fail "pin $name is not on the east edge"
  }
}

# Scan chains
set chains_of_domain [dict get $settings SCAN_CHAINS]
set synchronizers [scan_synchronizer_prefixes $block]
set domain_of_chain {}
dict for {domain indexes} $chains_of_domain {
  foreach index $indexes {
    dict set domain_of_chain $index $domain
  }
}
set chains [scan_trace_chains $block]
if {[dict size $chains] != [dict size $domain_of_chain]} {
  fail "[dict size $chains] scan chains, not [dict size $domain_of_chain]"
}
set on_chain {}
dict for {index chain} $chains {
  lassign $chain cells end
  if {![dict exists $domain_of_chain $index]} {
    fail "scan_in\[$index\] has no chain in the settings"
    continue
  }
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
  puts "Chain $index on $domain: [llength $cells] registers"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    fail "scan register [$inst getName] is on no chain"
  }
}

# Vt: registers LVT, SLVT at most 28% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] && ![string match *_L $name]} {
    fail "register or clock gate [$inst getName] is $name, not LVT"
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
if {$slvt_share > 28} {
  fail [format "SLVT is %.1f%% of the cells" $slvt_share]
}

puts [format "Floorplan check: %.1f%% utilization, core %.2f x %.2f um, %d chains, SLVT %.1f%%, %d failures" \
  $utilization [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [dict size $chains] $slvt_share $failures]
if {$failures} {
  exit 1
}
