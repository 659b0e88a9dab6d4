# Flow check of a placed level: constraints, macros and supplies

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Constraints that name nothing
# Each pattern of each object query in the SDC is tried alone, and one that
# finds nothing fails.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[llength $args] && "-quiet" ni $args && [lindex $options end] ni {-filter -of_objects}
        && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [watched_QUERY {*}$options [list $pattern]]]} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $::empty_queries {
  fail "$::env(SDC_FILE): $query matches nothing"
}

# Unclocked registers, loops and clock conflicts
if {![check_setup -verbose -no_clock -loops -multiple_clock -generated_clocks]} {
  fail "$::env(SDC_FILE): check_setup reports the problems above"
}

# Unconstrained endpoints
# An output port that is the source of a generated clock (cfg_clk_out,
# which forwards the register clock) carries that clock and no data. The
# tool lists it as unconstrained, while sign-off finds no data path that
# ends there; it is named in a note and not counted.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints}
set counted 0
set listed {}
foreach line [split $setup_check \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set counted $count
  } elseif {[regexp {^  (\S+)$} $line -> endpoint]} {
    set port [get_ports -quiet $endpoint]
    if {[llength $port] && [dict exists $clock_sources $endpoint]
        && [get_property $port direction] eq "output"} {
      puts "note: $endpoint is the source of generated clock [dict get $clock_sources $endpoint], not counted as an unconstrained endpoint"
    } else {
      lappend listed $endpoint
    }
  } elseif {[string trim $line] ne ""} {
    fail "$::env(SDC_FILE): check_setup line not understood: $line"
  }
}
if {$counted < [llength $listed]} {
  fail "$::env(SDC_FILE): check_setup counts $counted unconstrained endpoints and lists more"
}
if {[llength $listed]} {
  fail "$::env(SDC_FILE): [llength $listed] unconstrained endpoints, [lindex $listed 0] among them"
}

# Standard cell legality
set illegal [check_placement -verbose]
if {$illegal ne "" && $illegal > 0} {
  fail "$illegal standard cells placed illegally"
}

# Macros: placed, inside the core, on the grid, in a legal orientation and
# apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$macro getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on a supply net of its kind, and each supply
# net brought out as a pin of the block
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    } else {
      dict set supply_nets [$net getName] $net
    }
  }
}
dict for {name net} $supply_nets {
  if {![llength [$net getBTerms]]} {
    fail "supply net $name has no pin"
  }
}

puts "Flow check of $::env(SDC_FILE): [llength $macros] macros, [dict size $supply_nets] supply nets, $failures failures"
if {$failures} {
  exit 1
}
