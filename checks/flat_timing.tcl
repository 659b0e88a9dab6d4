# Flat timing of the top with its partitions linked as netlists, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set top_module $::env(TOP_MODULE)
set partition_module $::env(PARTITION_MODULE)
set path_count $::env(PATH_COUNT)
set problems 0
set report [open $::env(REPORT_FILE) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  incr ::problems
  say "FAIL: $message"
}

proc finish {} {
  if {$::problems} {
    say "Flat timing $::mode $::corner: FAIL, $::problems problems"
  } else {
    say "Flat timing $::mode $::corner: PASS"
  }
  close $::report
  exit [expr {$::problems ? 1 : 0}]
}

proc ps {value} {
  format %.1f $value
}

say "Flat timing, $mode mode, $corner corner"
say ""

# Inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_PARASITICS PARTITION_PARASITICS SDC_FILES SKEW_SCHEDULE LIBERTY_FILES} {
  set files $::env($name)
  if {$name ne "LIBERTY_FILES"} {
    say [format "%-22s %s" [string map {_ " "} [string tolower $name]] $files]
  }
  if {![llength $files]} {
    fail "no [string map {_ " "} [string tolower $name]] given"
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }
}
if {$problems} {
  finish
}

# Libraries
# Every limit and figure here is in ps, as the libraries and constraints are.
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
if {[sta::unit_scale time] != 1e-12} {
  fail "the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
  finish
}

# Netlists
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
if {![link_design $top_module]} {
  fail "$top_module does not link"
  finish
}
set partitions [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $partition_module" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  fail "$top_module has no instance of $partition_module"
  finish
}
say "partitions             [join $partitions {, }]"

# A cell that no Liberty file holds is linked as an empty module, which
# times as a break in every path through it. Only physical cells may be.
set boxes {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == true" *] {
  set master [get_property $cell ref_name]
  if {$master ne $partition_module && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict lappend boxes $master [get_full_name $cell]
  }
}
dict for {master cells} $boxes {
  fail "[llength $cells] instances of $master have no timing view, [lindex $cells 0] among them"
}
if {$problems} {
  finish
}

# Parasitics
# Each partition instance gets its own copy of the partition's parasitics.
read_spef $::env(TOP_PARASITICS)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_PARASITICS)
}

# Constraints, with port budgets from the built tree
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Annotation
# Every driver with a load must have wires. A tie cell drives a constant,
# so its wire is not timed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    lappend bare $driver
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts {partially unannotated}]} {
  fail "the annotation report gives no driver counts"
}
set loaded {}
set ties 0
foreach driver $bare {
  set pins [get_pins -quiet $driver]
  if {![llength $pins]} {
    set pins [get_ports -quiet $driver]
    if {![llength $pins]} {
      fail "unannotated driver $driver not found in the netlist"
      continue
    }
  }
  set net [get_nets -quiet -of_objects $pins]
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {!$loads} {
    continue
  }
  if {[llength [get_pins -quiet $driver]] && [string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
    incr ties
    continue
  }
  lappend loaded $driver
}
say [format "%-22s %d drivers without wires (%d of them tie cells with loads), %d partly annotated" \
  parasitics [llength $bare] $ties [dict get $counts {partially unannotated}]]
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, [lindex $loaded 0] among them"
}
if {[dict get $counts {partially unannotated}]} {
  fail "[dict get $counts {partially unannotated}] drivers have parasitics that do not reach all their loads"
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
set unconstrained 0
set listed {}
set sources {}
foreach line [split $setup_check \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^  (\S+)$} $line -> endpoint]} {
    set port [get_ports -quiet $endpoint]
    if {[llength $port] && [dict exists $clock_sources $endpoint]
        && [get_property $port direction] eq "output"} {
      lappend sources $endpoint
    } else {
      lappend listed $endpoint
    }
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    say "note: $line"
  } elseif {[string trim $line] ne ""} {
    fail "constraint check line not understood: $line"
  }
}
foreach endpoint $sources {
  say "note: $endpoint is the source of generated clock [dict get $clock_sources $endpoint], not counted as an unconstrained endpoint"
}
if {$unconstrained != [llength $listed] + [llength $sources]} {
  fail "the constraint check counts $unconstrained unconstrained endpoints and lists [expr {[llength $listed] + [llength $sources]}]"
}
set unconstrained [llength $listed]
say [format "%-22s %d" "unconstrained endpoints" $unconstrained]
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints"
  foreach endpoint [lrange $listed 0 [expr {$path_count - 1}]] {
    say "  $endpoint"
  }
}
say ""

# Slew against the constraints' limits at every pin of both levels: 200 ps
# on data and 80 ps on clock paths, each pin with the limit that applies to
# it. The sign-off command judges data slew and the slew at register clock
# pins, not the clock-path limit at the tree's own pins.
proc slew_rows {text} {
  set rows {}
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew $slack]
    } elseif {$line ne "" && $line ne "max slew" && ![regexp {^-+$} $line]
              && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      fail "slew report line not understood: $line"
    }
  }
  return $rows
}
with_output_to_variable worst_slew {report_check_types -max_slew -digits 1}
set worst_rows [slew_rows $worst_slew]
with_output_to_variable slew_violators {report_check_types -max_slew -violators -digits 1}
set slew_misses [slew_rows $slew_violators]
if {[llength $worst_rows] != 1} {
  fail "the slew report gives [llength $worst_rows] worst pins, not one"
} else {
  lassign [lindex $worst_rows 0] pin limit slew slack
  say [format "%-22s worst slack %s ps at %s, %s ps against %s ps" "max slew" $slack $pin $slew $limit]
}
say [format "%-22s %d pins over their limit" "" [llength $slew_misses]]
foreach row [lrange $slew_misses 0 [expr {$path_count - 1}]] {
  lassign $row pin limit slew slack
  say [format "  %s %s ps against %s ps" $pin $slew $limit]
}
if {[llength $slew_misses]} {
  fail "max slew: [llength $slew_misses] pins over their limit at $corner"
}
say ""

# Slack by path group
set misses {}
say "Slack by path group (ps)"
say [format "%-14s %10s %12s %8s %10s %12s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [list $group]
  foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
      lappend row - - -
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    if {$wns < 0} {
      foreach path [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      lappend misses "$check $group, worst [ps $wns] ps at [get_full_name [get_property [lindex $worst 0] endpoint]]"
    }
    lappend row [ps $wns] [ps $tns] $failing
  }
  say [format "%-14s %10s %12s %8s %10s %12s %8s" {*}$row]
}
foreach miss $misses {
  fail "$mode $corner $miss"
}
say ""

# Paths across the level boundary
proc level {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::partitions} {
    return $head
  }
  return top
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set boundary {}
foreach instance $partitions {
  lappend boundary {*}[get_pins $instance/*]
}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set paths [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  set negative 0
  foreach path [find_timing_paths -through $boundary -path_delay $side -slack_max 0 -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path slack] < 0} {
      incr negative
    }
  }
  say "Worst $check paths across the level boundary ($negative endpoints with negative slack)"
  say [format "%9s  %-18s %s" "slack ps" "levels" "startpoint (clock) to endpoint (clock)"]
  foreach entry [lrange $paths 0 [expr {$path_count - 1}]] {
    lassign $entry slack path
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    say [format "%9s  %-18s %s (%s) to %s (%s)" [ps $slack] "[level $start] to [level $end]" \
      $start [clock_name [get_property $path startpoint_clock]] $end [clock_name [get_property $path endpoint_clock]]]
  }
  if {![llength $paths]} {
    fail "no $check path crosses the level boundary"
  }
  say ""
}

if {$mode eq "func"} {
  source [file join [file dirname [info script]] flat_clocks.tcl]
}

finish
