# Scheduled clock offsets of a level's final database, against the plan

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "FAIL: $message"
}

set level $::env(LEVEL)
set clock_name core_clk
set size_limit 120
set miss_limit 15

# Both corners, database and constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# The SPEF is read after the SDC, because a load that the SDC sets after it
# is timed wrongly. Placement estimates serve only a level before routing.
switch $::env(PARASITICS) {
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF_FILE)
    }
  }
  extract {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF_FILE)
    }
  }
  placement {
    source flow/common/clock_rc.tcl
    estimate_parasitics -placement
  }
  default {
    error "PARASITICS is $::env(PARASITICS), not spef, extract or placement"
  }
}

# Plan of the level
set file [open $::env(SKEW_SCHEDULE)]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "group,level,offset_ps,endpoints"} {
  problem "$::env(SKEW_SCHEDULE) does not start with group,level,offset_ps,endpoints"
}
set groups {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  lassign $fields group group_level plan patterns
  if {[llength $fields] != 4 || ![string is double -strict $plan] || ![llength $patterns]} {
    problem "can't read the schedule line '$line'"
  } elseif {$group_level eq $level} {
    dict set groups $group [list $plan $patterns]
  }
}
if {![dict size $groups]} {
  problem "$::env(SKEW_SCHEDULE) plans nothing for $level"
}

# Endpoints, by instance pattern and pin name, or a register's clock pin
set block [ord::get_db_block]
set endpoints {}
set scheduled {}
dict for {group entry} $groups {
  dict set endpoints $group {}
  foreach pattern [lindex $entry 1] {
    set pin_name ""
    set cell_pattern $pattern
    regexp {^(.*)/([^/]+)$} $pattern -> cell_pattern pin_name
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $cell_pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin_name eq "" ? [get_property $pin is_register_clock] : [[$iterm getMTerm] getName] eq $pin_name} {
          if {![dict exists $scheduled [get_full_name $pin]]} {
            dict lappend endpoints $group $pin
          }
          dict set scheduled [get_full_name $pin] 1
          incr found
        }
      }
    }
    if {!$found} {
      problem "$group: $pattern matches no clock pin"
    }
  }
}

# Arrival midway between early and late, as the port budgets count it, or
# empty where the clock does not reach
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Reference: rising-edge registers that the clock reaches, outside the plan,
# without macros and clock gates. At the top the cfg_clk registers are
# listed under core_clk as well, through the test clock mux, but functional
# case analysis stops core_clk there.
set reference_pins {}
foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
  set inst [$pin instance]
  if {![get_property $inst is_macro] && ![get_property $inst is_clock_gate]
      && ![dict exists $scheduled [get_full_name $pin]]} {
    lappend reference_pins $pin
  }
}
set reference {}
foreach scene {slow fast} {
  set times {}
  foreach pin $reference_pins {
    set time [arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    problem "no register outside the plan has a $clock_name arrival at $scene"
    continue
  }
  dict set reference $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s mean arrival at %s: %.1f ps over %d registers" $clock_name $scene \
          [dict get $reference $scene] [llength $times]]
}

# Offsets by group
puts [format "\n%-16s %9s %6s  %-21s  %-21s  %8s" group endpoints plan "SS min / mean / max" "FF min / mean / max" "SS miss"]
dict for {group entry} $groups {
  set plan [lindex $entry 0]
  set pins [dict get $endpoints $group]
  if {![llength $pins] || [dict size $reference] != 2} {
    continue
  }
  set figures {}
  set worst_miss 0.0
  set misses {}
  foreach scene {slow fast} {
    set offsets {}
    foreach pin $pins {
      set time [arrival $pin $scene]
      if {$time eq ""} {
        problem "no $clock_name arrival at [get_full_name $pin] in $scene"
        continue
      }
      set offset [expr {$time - [dict get $reference $scene]}]
      lappend offsets $offset
      if {$scene ne "slow"} {
        continue
      }
      set miss [expr {$offset - $plan}]
      set worst_miss [expr {abs($miss) > abs($worst_miss) ? $miss : $worst_miss}]
      if {abs($offset) > $size_limit || abs($miss) > $miss_limit} {
        lappend misses [format "  %s at %.1f ps" [get_full_name $pin] $offset]
      }
    }
    if {[llength $offsets]} {
      lappend figures [format "%6.1f / %6.1f / %6.1f" [tcl::mathfunc::min {*}$offsets] \
                         [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
    } else {
      lappend figures "-"
    }
  }
  puts [format "%-16s %9d %6s  %-21s  %-21s  %8.1f" $group [llength $pins] $plan {*}$figures $worst_miss]
  if {[llength $misses]} {
    puts [join [lrange $misses 0 9] \n]
    problem "$group: [llength $misses] of [llength $pins] endpoints over $size_limit ps or more than $miss_limit ps from the plan of $plan ps at SS"
  }
}

if {[llength $problems]} {
  set count [llength $problems]
  puts "\nOffset check of $level failed: $count [expr {$count == 1 ? "problem" : "problems"}]"
  exit 1
}
puts "\nOffset check of $level passed"
