# Clock insertion and skew through both levels, sourced by flat_timing.tcl in func mode

set judged [expr {$corner eq $::env(LIMIT_CORNER)}]
set core_insertion_limit $::env(CORE_INSERTION_PS)
set core_skew_limit $::env(CORE_SKEW_PS)
set cfg_insertion_limit $::env(CFG_INSERTION_PS)
set rx_insertion_limit $::env(RX_INSERTION_PS)
set rx_skew_limit $::env(RX_SKEW_PS)

# Arrival midway between early and late, so that the symmetric derates cancel
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
      return 0.0
    }
  }
  expr {($early + $late) / 2.0}
}

# Arrival at the pin of a partition
# The pin lies on the wire between the top's driver and the first cells
# inside. Insertion inside the partition counts from the driver, so the
# top's wire to the pin counts to the partition. The first load inside is
# reported beside it.
proc partition_pin_arrival {instance port} {
  set outside [get_nets -of_objects [get_pins $instance/$port]]
  set driver ""
  foreach pin [get_pins -quiet -of_objects $outside] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      set driver [arrival $pin rise]
    }
  }
  foreach top_port [get_ports -quiet -of_objects $outside] {
    set driver [arrival $top_port rise]
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads [arrival $pin rise]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    fail "no driver or no load found for $instance/$port"
    return {0.0 0.0}
  }
  list $driver [tcl::mathfunc::min {*}$loads]
}

proc judge {what value limit} {
  if {!$::judged} {
    say "$what [ps $value] ps, limit $limit ps judged at $::env(LIMIT_CORNER) only"
  } elseif {$value > $limit} {
    fail "$what [ps $value] ps, over the limit of $limit ps"
  } else {
    say "$what [ps $value] ps, limit $limit ps"
  }
}

# Register clock pins by clock
# Clock gates and macros are not flops and stay out of every set. Clock
# pins that trigger on the falling edge are timed at their falling arrival.
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins -edge_triggered] {
  dict set falling [get_full_name $pin] 1
}
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 1} {
    fail "$name is reached by [llength $clocks] clocks"
    continue
  }
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
  dict set arrivals [get_name [lindex $clocks 0]] $name [arrival $pin $edge]
}

# Scheduled endpoints
# A partition's pattern applies inside each of its instances.
set scheduled {}
set schedule_groups {}
set schedule [open $::env(SKEW_SCHEDULE)]
set header ""
while {[gets $schedule line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {$header eq ""} {
    set header $line
    if {$header ne "group,level,offset_ps,endpoints"} {
      fail "skew schedule header not understood: $header"
    }
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 2]]} {
    fail "skew schedule line not understood: $line"
    continue
  }
  lassign $fields group level offset patterns
  if {$level eq $top_module} {
    set scopes top
  } elseif {$level eq $partition_module} {
    set scopes $partitions
  } else {
    fail "skew schedule group $group names the unknown level $level"
    continue
  }
  foreach scope $scopes {
    set prefix [expr {$scope eq "top" ? "" : "$scope/"}]
    set pins {}
    foreach pattern $patterns {
      if {[string first / $pattern] >= 0} {
        set found [get_pins -quiet $prefix$pattern]
      } else {
        set found [get_pins -quiet -of_objects [get_cells -quiet $prefix$pattern]]
      }
      foreach pin $found {
        if {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      fail "skew schedule group $group matches no register in $scope"
      continue
    }
    foreach pin $pins {
      dict set scheduled [get_full_name $pin] $group
    }
    dict set schedule_groups $group $scope [list $offset $pins]
  }
}
close $schedule
if {$header eq ""} {
  fail "skew schedule $::env(SKEW_SCHEDULE) is empty"
}

# Clock references
set core_source [get_property [get_clocks core_clk] sources]
set core_reference [arrival $core_source rise]
set cfg_source [get_property [get_clocks cfg_clk] sources]
set cfg_reference [arrival $cfg_source rise]

# The divider is clocked early in the core_clk tree by design, so it stays
# out of the core_clk set and is reported on its own.
set dividers {}
foreach pin [get_fanin -to $cfg_source -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    lappend dividers $pin
  }
}
if {[llength $dividers] != 1} {
  fail "[llength $dividers] registers drive the cfg_clk source [get_full_name $cfg_source], not one"
}
set divider_names [lmap pin $dividers {get_full_name $pin}]

proc figures {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]
}

proc row {clock level times reference from} {
  lassign [figures $times] low high mean skew
  say [format "%-9s %-8s %6d %9s %9s %9s %8s  %9s %s" $clock $level [llength $times] \
    [ps [expr {$low - $reference}]] [ps [expr {$high - $reference}]] [ps [expr {$mean - $reference}]] [ps $skew] \
    [ps $reference] $from]
}

say "Clock arrival at the flops ($corner, midway between early and late, ps from the reference)"
say [format "%-9s %-8s %6s %9s %9s %9s %8s  %9s %s" clock level flops earliest latest mean skew reference "at"]

# core_clk, unscheduled flops of both levels
set core_all {}
set core_levels {}
if {[dict exists $arrivals core_clk]} {
  dict for {name time} [dict get $arrivals core_clk] {
    if {[dict exists $scheduled $name] || $name in $divider_names} {
      continue
    }
    lappend core_all $time
    dict lappend core_levels [level $name] $time
  }
}
set core_from "port [get_full_name $core_source]"
if {![llength $core_all]} {
  fail "no unscheduled core_clk flops"
} else {
  row core_clk both $core_all $core_reference $core_from
  foreach scope [list top {*}$partitions] {
    if {![dict exists $core_levels $scope]} {
      fail "no unscheduled core_clk flops in $scope"
      continue
    }
    if {$scope eq "top"} {
      row core_clk top [dict get $core_levels top] $core_reference $core_from
    } else {
      lassign [partition_pin_arrival $scope core_clk] reference inside
      row core_clk $scope [dict get $core_levels $scope] $reference \
        "pin $scope/core_clk (first load inside at [ps $inside])"
    }
  }
}

# cfg_clk, counted from its generated clock's source behind the divider
set cfg_times {}
if {[dict exists $arrivals cfg_clk]} {
  set cfg_times [dict values [dict get $arrivals cfg_clk]]
}
if {![llength $cfg_times]} {
  fail "no cfg_clk flops"
} else {
  row cfg_clk top $cfg_times $cfg_reference "source [get_full_name $cfg_source]"
}

# rx_clk, inside each partition from its pin
set rx_figures {}
foreach clock [lsort -dictionary [lmap clock [get_clocks -quiet rx_clk*] {get_name $clock}]] {
  if {![dict exists $arrivals $clock]} {
    fail "no $clock flops"
    continue
  }
  set by_level {}
  dict for {name time} [dict get $arrivals $clock] {
    dict lappend by_level [level $name] $time
  }
  dict for {scope times} $by_level {
    if {$scope eq "top"} {
      set source [get_property [get_clocks $clock] sources]
      row $clock top $times [arrival $source rise] "source [get_full_name $source]"
      continue
    }
    lassign [partition_pin_arrival $scope rx_clk] reference inside
    row $clock $scope $times $reference "pin $scope/rx_clk (first load inside at [ps $inside])"
    lassign [figures $times] low high
    dict set rx_figures $scope $clock [list [expr {$high - $reference}] [expr {$high - $low}]]
  }
}
foreach scope $partitions {
  if {![dict exists $rx_figures $scope]} {
    fail "no rx_clk flops in $scope"
  }
}
say ""

# Scheduled groups against the unscheduled core_clk flops of their level
if {[llength $core_all]} {
  say "Scheduled endpoints, offset from the mean arrival of the unscheduled core_clk flops of their level"
  say [format "%-16s %-8s %6s %8s %9s %9s %9s" group level pins planned earliest latest mean]
  dict for {group scopes} $schedule_groups {
    dict for {scope entry} $scopes {
      if {![dict exists $core_levels $scope]} {
        continue
      }
      set level_mean [lindex [figures [dict get $core_levels $scope]] 2]
      lassign $entry offset pins
      set times [lmap pin $pins {arrival $pin rise}]
      lassign [figures $times] low high mean
      say [format "%-16s %-8s %6d %8s %9s %9s %9s" $group $scope [llength $times] $offset \
        [ps [expr {$low - $level_mean}]] [ps [expr {$high - $level_mean}]] [ps [expr {$mean - $level_mean}]]]
    }
  }
  foreach divider $dividers {
    say "cfg_clk divider [get_full_name $divider]: clock at [ps [expr {[arrival $divider rise] - $core_reference}]] ps from the port"
  }
  if {[llength $cfg_times] && [dict exists $core_levels top]} {
    set balance [expr {[lindex [figures $cfg_times] 2] - [lindex [figures [dict get $core_levels top]] 2]}]
    say "cfg_clk mean arrival against core_clk's at the top's flops: [ps $balance] ps"
  }
  if {$unclocked} {
    say "$unclocked register clock pins see no clock"
  }
  say ""
}

# Limits
say "Clock limits"
if {[llength $core_all]} {
  lassign [figures $core_all] low high
  judge "core_clk insertion" [expr {$high - $core_reference}] $core_insertion_limit
  judge "core_clk skew" [expr {$high - $low}] $core_skew_limit
}
if {[llength $cfg_times]} {
  judge "cfg_clk insertion" [expr {[lindex [figures $cfg_times] 1] - $cfg_reference}] $cfg_insertion_limit
}
dict for {scope clocks} $rx_figures {
  dict for {clock values} $clocks {
    lassign $values insertion skew
    judge "$clock insertion in $scope" $insertion $rx_insertion_limit
    judge "$clock skew in $scope" $skew $rx_skew_limit
  }
}
say ""
