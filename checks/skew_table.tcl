# Clock arrival at every scheduled endpoint of a level, at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set clock_name core_clk

# Libraries, database and constraints of the corner
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The SPEF comes after the SDC, because a load that the SDC sets after it is
# timed wrongly.
read_spef -corner $corner $::env(SPEF_FILE)

# Schedule of the level
set file [open $::env(SKEW_SCHEDULE)]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "group,level,offset_ps,endpoints"} {
  puts "FAIL: $::env(SKEW_SCHEDULE) does not start with group,level,offset_ps,endpoints"
  exit 1
}
set groups {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  lassign $fields group group_level plan patterns
  if {[llength $fields] != 4 || ![string is double -strict $plan] || ![llength $patterns]} {
    puts "FAIL: can't read the schedule line '$line'"
    exit 1
  }
  if {$group_level eq $level} {
    dict set groups $group [list $plan $patterns]
  }
}
if {![dict size $groups]} {
  puts "FAIL: $::env(SKEW_SCHEDULE) plans nothing for $level"
  exit 1
}

# Endpoints
# A pattern that ends in /PIN names that pin of each matching instance, any
# other the register clock pins. A pin named by two groups stays in the first.
set failures 0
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
            dict set scheduled [get_full_name $pin] $group
          }
          incr found
        }
      }
    }
    if {!$found} {
      puts "FAIL: $group: $pattern matches no clock pin"
      incr failures
    }
  }
}

# Rising arrival midway between early and late, or empty where the clock
# does not reach
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Reference: the mean arrival at the rising-edge registers outside the
# schedule, without macros and clock gates. At the top the cfg_clk registers
# are listed under core_clk too, through the test clock mux, but functional
# case analysis stops core_clk there, so only registers that it reaches count.
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]
      || [dict exists $scheduled [get_full_name $pin]]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
if {!$count} {
  puts "FAIL: no register outside the schedule has a $clock_name arrival"
  exit 1
}
set reference [expr {$sum / $count}]
puts [format "%s reference at %s: %.2f ps over %d registers" $clock_name $corner $reference $count]

# Table
set out [open $::env(TABLE_FILE) w]
puts $out "level,corner,group,pin,planned_offset_ps,reference_ps,arrival_ps"
dict for {group pins} $endpoints {
  set plan [lindex [dict get $groups $group] 0]
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      puts "FAIL: $group: no $clock_name arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    puts $out [format "%s,%s,%s,%s,%s,%.3f,%.3f" $level $corner $group [get_full_name $pin] $plan $reference $time]
  }
  puts [format "%s: %d endpoints" $group [llength $pins]]
}
close $out

if {$failures} {
  puts "Skew table of $level at $corner: $failures failures"
  exit 1
}
puts "Skew table of $level at $corner written"
