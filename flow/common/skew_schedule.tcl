# Clock skew schedule of a level, built on the tree after clock tree synthesis

set ::skew_table [file join [file dirname [file normalize [info script]]] .. skew_schedule.csv]
set ::skew_clock core_clk
set ::skew_scenes {SS slow FF fast}

# Targets and cells
# Every chain is aimed within 3 ps of its plan at SS, and one that ends more
# than 5 ps off is reported. A trial that takes a pin of the chain or one of
# its sinks past 60 ps of slew at SS counts as a miss, which keeps the
# typical slew well inside 60 ps. A pad is added or taken away only for a
# miss over 8 ps, half the fastest pad, and finer misses are left to sizing.
set ::skew_tolerance 3.0
set ::skew_warning 5.0
set ::skew_max_slew 60.0
set ::skew_rounds 12
set ::skew_drivers {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set ::skew_pads {BUFx2 BUFx3 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set ::skew_most_pads 6
set ::skew_step 8.0

# A level may set a slew target for the tree nets that the chains hang
# from, with a proc tree_slew_repair {target} that grows tree buffers and
# returns the number of changes. After the rounds, the nets over it are
# repaired and the rounds run once more on the changed tree.
set ::skew_tree_slew ""

# Rough delay of each pad at SS, driving the next cell of a chain. It picks
# the first try, and every choice is measured afterwards.
set ::skew_pad_delays {BUFx2 17 BUFx3 16 HB1xp67 20 HB2xp67 30 HB3xp67 43 HB4xp67 57}

# An early chain that reaches up the tree gets a repeater every 100 um on
# the way. Its first guess of the level counts 20 ps a cell and 0.1 ps/um.
set ::skew_repeater BUFx8
set ::skew_pitch 100.0

proc skew_rows {level} {
  set file [open $::skew_table]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "group,level,offset_ps,endpoints"} {
    error "skew schedule: $::skew_table does not start with group,level,offset_ps,endpoints"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields group row_level offset patterns
    if {[llength $fields] != 4 || ![string is double -strict $offset] || ![llength $patterns]} {
      error "skew schedule: can't read the line '$line' of $::skew_table"
    }
    if {$row_level eq $level} {
      lappend rows [list $group $offset $patterns]
    }
  }
  if {![llength $rows]} {
    error "skew schedule: $::skew_table has no group for $level"
  }
  return $rows
}

# Clock pins named by a group's patterns. A pattern that ends in /PIN names
# that pin, any other the register clock pin of each matching instance.
proc skew_endpoints {group patterns} {
  set block [ord::get_db_block]
  set pins {}
  foreach pattern $patterns {
    if {![regexp {^(.*)/([^/]+)$} $pattern -> inst_pattern pin_name]} {
      set inst_pattern $pattern
      set pin_name ""
    }
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin_name eq "" ? [get_property $pin is_register_clock] : [[$iterm getMTerm] getName] eq $pin_name} {
          dict set pins [get_full_name $pin] $pin
          incr found
        }
      }
    }
    if {!$found} {
      error "skew schedule: $group pattern $pattern matches no clock pin"
    }
  }
  dict values $pins
}

# Rising arrival midway between early and late, as the port budgets count it
proc skew_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($::skew_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "skew schedule: no $::skew_clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc skew_mean {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [skew_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Mean arrival at the registers outside the schedule, the offsets' zero.
# Macros and clock gates are no registers here. The cfg_clk registers are
# listed under core_clk too, because the test clock mux's other input hangs
# on the core_clk tree, but case analysis stops core_clk there, so only
# registers that it reaches count.
proc skew_reference {scheduled scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $::skew_clock -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]
        || [dict exists $scheduled [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($::skew_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "skew schedule: no unscheduled register on $::skew_clock"
  }
  expr {$sum / $count}
}

proc skew_scene {corner} {
  set scene [dict get $::skew_scenes $corner]
  if {$scene ni [lmap item [sta::scenes] { $item name }]} {
    error "skew schedule: no scene $scene for $corner"
  }
  return $scene
}

proc skew_driver_of {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "" : $driver}
}

proc skew_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "skew schedule: [$inst getName] has no input"
}

proc skew_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc skew_is {property inst} {
  get_property [sta::db_inst_to_sta $inst] $property
}

# Register clock pins fed by a net through buffers and further clock gates
proc skew_registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    } elseif {([skew_is is_buffer $inst] || [skew_is is_clock_gate $inst]) && [skew_output_net $inst] ne "NULL"} {
      lappend pins {*}[skew_registers_below [skew_output_net $inst]]
    }
  }
  return $pins
}

# The pin that an early group moves for an endpoint: the clock input of the
# nearest clock gate above it, through buffers, or else its own clock pin
proc skew_sink {iterm} {
  set net [$iterm getNet]
  while {[set driver [skew_driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[skew_is is_clock_gate $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [get_property [sta::db_to_sta_pin $input] is_clock]} {
          return $input
        }
      }
    }
    if {![skew_is is_buffer $inst]} {
      break
    }
    set net [[skew_input_of $inst] getNet]
  }
  return $iterm
}

# The tree above a net, through buffers: for each level the net's name and
# the place and arrival of the pin on the way down. A net that a port drives
# is left out, because a load there slows the whole tree.
proc skew_path {net scene} {
  set path {}
  while {[set driver [skew_driver_of $net]] ne "" && [skew_is is_buffer [$driver getInst]]} {
    set pin [skew_input_of [$driver getInst]]
    set net [$pin getNet]
    if {[skew_driver_of $net] eq ""} {
      break
    }
    lappend path [list [$net getName] [skew_location [list $pin]] [skew_arrival [sta::db_to_sta_pin $pin] $scene]]
  }
  return $path
}

proc skew_location {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr xs $x
    incr ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  list [expr {double($xs) / $count / $dbu}] [expr {double($ys) / $count / $dbu}]
}

proc skew_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc skew_lib_cell {name} {
  return ${name}_ASAP7_75t_L
}

# A tree net that is left with no load loses its buffer
proc skew_prune {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return
  }
  set driver [skew_driver_of $net]
  if {$driver eq "" || ![skew_is is_buffer [$driver getInst]]} {
    return
  }
  set inst [$driver getInst]
  set upper [[skew_input_of $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  skew_prune $upper
}

proc skew_move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  skew_prune $old
}

# A chain is a dict: group, offset, endpoints (STA pins), sinks (odb pins
# that it drives), cells (odb instances, the one at the sinks first), pads
# (how many of the last cells are pads), location (where pads go), and for
# an early chain its path up the tree and the level it hangs from.
# A chain's miss is that of the middle of its endpoints' span, which keeps
# the registers behind one clock gate as close to the plan as they can be.
proc skew_miss {chain reference scene} {
  set times [lmap pin [dict get $chain endpoints] { skew_arrival $pin $scene }]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 - $reference - [dict get $chain offset]}
}

# Slew at the chain's own pins and its sinks, not at registers behind a gate
proc skew_slew {chain} {
  set worst 0.0
  set pins [lmap sink [dict get $chain sinks] { sta::db_to_sta_pin $sink }]
  foreach inst [dict get $chain cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && $inst ne [lindex [dict get $chain cells] end])} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc skew_score {chain reference scene} {
  set miss [expr {abs([skew_miss $chain $reference $scene])}]
  set slew [skew_slew $chain]
  expr {$slew > $::skew_max_slew ? 1000.0 + $slew : $miss}
}

# One more cell at the chain's input end, or its first one at the sinks
proc skew_add {chain_name cell location} {
  upvar 1 $chain_name chain
  set group [dict get $chain group]
  if {[llength [dict get $chain cells]]} {
    set loads [sta::db_to_sta_pin [skew_input_of [lindex [dict get $chain cells] end]]]
  } else {
    set loads [lmap sink [dict get $chain sinks] { sta::db_to_sta_pin $sink }]
  }
  set inst [insert_buffer -buffer_cell [skew_lib_cell $cell] -load_pins $loads \
              -location $location -buffer_name skew_${group}_ -net_name skew_${group}_net_]
  dict lappend chain cells [sta::sta_to_db_inst $inst]
}

# The chain's input cell goes, and its loads move to its input net
proc skew_drop {chain_name} {
  upvar 1 $chain_name chain
  set inst [lindex [dict get $chain cells] end]
  set upper [[skew_input_of $inst] getNet]
  set net [skew_output_net $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upper
  }
  odb::dbNet_destroy $net
  dict set chain cells [lrange [dict get $chain cells] 0 end-1]
  if {[dict get $chain pads]} {
    dict incr chain pads -1
  }
}

# Early chain hung from a level of its path: repeaters from the sinks to the
# pin of that level's net, so the upper net takes one more pin and no long
# wire. Cells beyond the first go before that.
proc skew_hang {chain_name level} {
  upvar 1 $chain_name chain
  while {[llength [dict get $chain cells]] > 1} {
    skew_drop chain
  }
  lassign [lindex [dict get $chain path] $level] net_name tap
  set start [skew_location [dict get $chain sinks]]
  set distance [skew_distance $start $tap]
  if {$distance > 20.0} {
    set steps [expr {max(1, int(ceil($distance / $::skew_pitch)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      skew_add chain $::skew_repeater [list \
        [expr {[lindex $start 0] + $share * ([lindex $tap 0] - [lindex $start 0])}] \
        [expr {[lindex $start 1] + $share * ([lindex $tap 1] - [lindex $start 1])}]]
    }
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "skew schedule: the tree net $net_name of [dict get $chain group] is gone"
  }
  skew_move [skew_input_of [lindex [dict get $chain cells] end]] $net
  dict set chain level $level
  dict set chain location $tap
}

# First level to try: the lowest whose guessed arrival is no later than
# planned, or else the top
proc skew_first_level {chain target scene} {
  set sinks [lmap sink [dict get $chain sinks] { sta::db_to_sta_pin $sink }]
  set behind [expr {[skew_mean [dict get $chain endpoints] $scene] - [skew_mean $sinks $scene]}]
  set start [skew_location [dict get $chain sinks]]
  set level 0
  foreach step [dict get $chain path] {
    lassign $step net_name tap arrival
    set distance [skew_distance $start $tap]
    set cells [expr {1 + ($distance > 20.0 ? int(ceil($distance / $::skew_pitch)) : 0)}]
    if {$arrival + $behind + 20.0 * $cells + 0.1 * $distance <= $target} {
      return $level
    }
    incr level
  }
  expr {$level - 1}
}

# Trials of one cell each: the sizes of the driver and of the cell at the
# upper net's pin, and the kinds of the last pad. Every chain takes its own
# trial of the same rank in one timing update.
proc skew_trials {chain} {
  set cells [dict get $chain cells]
  set pads [dict get $chain pads]
  set route [lrange $cells 0 end-$pads]
  set sized [lindex $route 0]
  if {[llength $route] > 1} {
    lappend sized [lindex $route end]
  }
  set trials {}
  foreach cell $::skew_drivers {
    foreach inst $sized {
      lappend trials [list $inst [skew_lib_cell $cell]]
    }
  }
  if {$pads} {
    foreach cell $::skew_pads {
      lappend trials [list [lindex $cells end] [skew_lib_cell $cell]]
    }
  }
  return $trials
}

proc skew_trim {chains_name todo reference scene} {
  upvar 1 $chains_name chains
  set best {}
  set lists {}
  set longest 0
  foreach index $todo {
    set chain [lindex $chains $index]
    dict set best $index [list [skew_score $chain $reference $scene] {}]
    dict set lists $index [skew_trials $chain]
    set longest [expr {max($longest, [llength [dict get $lists $index]])}]
  }
  for {set rank 0} {$rank < $longest} {incr rank} {
    set tried {}
    foreach index $todo {
      set trial [lindex [dict get $lists $index] $rank]
      if {$trial eq ""} {
        continue
      }
      lassign $trial inst master
      dict set tried $index [list $inst [[$inst getMaster] getName] $master]
      replace_cell [sta::db_inst_to_sta $inst] $master
    }
    dict for {index change} $tried {
      set score [skew_score [lindex $chains $index] $reference $scene]
      if {$score < [lindex [dict get $best $index] 0] - 0.1} {
        dict set best $index [list $score [list [lindex $change 0] [lindex $change 2]]]
      }
    }
    dict for {index change} $tried {
      replace_cell [sta::db_inst_to_sta [lindex $change 0]] [lindex $change 1]
    }
  }
  set changed {}
  dict for {index choice} $best {
    lassign [lindex $choice 1] inst master
    if {$inst ne ""} {
      replace_cell [sta::db_inst_to_sta $inst] $master
      lappend changed $index
    }
  }
  return $changed
}

proc apply_skew_schedule {level} {
  set scene [skew_scene SS]
  set rows [skew_rows $level]

  # Endpoints of every group, which leave the reference
  set scheduled {}
  set endpoints {}
  foreach row $rows {
    lassign $row group offset patterns
    dict set endpoints $group [skew_endpoints $group $patterns]
    foreach pin [dict get $endpoints $group] {
      dict set scheduled [get_full_name $pin] $group
    }
  }
  set reference [skew_reference $scheduled $scene]
  puts [format "skew schedule: %s arrives at %.1f ps on average at %s" $::skew_clock $reference $scene]

  # Chains
  # A late group takes one chain on each clock net that feeds it. An early
  # group moves sinks, so a clock gate among them must clock only the
  # group's registers. Each gate gets a chain of its own, which sets the
  # mean of its own registers.
  set chains {}
  foreach row $rows {
    lassign $row group offset patterns
    set behind {}
    foreach pin [dict get $endpoints $group] {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend behind [expr {$offset < 0 ? [skew_sink $iterm] : $iterm}] $pin
    }
    set sets {}
    dict for {sink pins} $behind {
      set inst [$sink getInst]
      if {![skew_is is_clock_gate $inst]} {
        dict lappend sets [[$sink getNet] getName] $sink
        continue
      }
      foreach pin [skew_registers_below [skew_output_net $inst]] {
        set name [get_full_name $pin]
        if {![dict exists $scheduled $name] || [dict get $scheduled $name] ne $group} {
          error "skew schedule: [$inst getName] of $group also clocks $name"
        }
      }
      dict lappend sets [$inst getName] $sink
    }
    dict for {key sinks} $sets {
      set pins {}
      foreach sink $sinks {
        lappend pins {*}[dict get $behind $sink]
      }
      set chain [dict create group $group offset $offset endpoints $pins sinks $sinks cells {} pads 0 \
                   location [skew_location $sinks] path {} level -1]
      if {$offset < 0} {
        dict set chain path [skew_path [[lindex $sinks 0] getNet] $scene]
        if {![llength [dict get $chain path]]} {
          puts "skew schedule: warning, $key of $group hangs from the top of the tree and can't come earlier"
          continue
        }
        dict set chain level [skew_first_level $chain [expr {$reference + $offset}] $scene]
      }
      lappend chains $chain
    }
  }

  # Pads
  # The flow keeps the fractional HB delay cells from synthesis and repair.
  # They are freed while the chains are built, and barred again after.
  set barred {}
  foreach cell $::skew_pads {
    foreach lib_cell [get_lib_cells */[skew_lib_cell $cell]] {
      if {[get_property $lib_cell dont_use]} {
        lappend barred $lib_cell
      }
    }
  }
  if {[llength $barred]} {
    unset_dont_use $barred
  }

  # First cells: a driver at the sinks, sized to their load, and an early
  # chain's way up the tree. New cells are legalized after each change, so
  # that the timing of each round is that of legal places.
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set sinks [dict get $chain sinks]
    set macro [skew_is is_macro [[lindex $sinks 0] getInst]]
    set driver [expr {$macro || [llength $sinks] > 20 ? "BUFx12" : [llength $sinks] > 8 ? "BUFx8" : "BUFx4"}]
    skew_add chain $driver [dict get $chain location]
    if {[dict get $chain offset] < 0} {
      skew_hang chain [dict get $chain level]
    }
    lset chains $index $chain
  }
  detailed_placement
  estimate_parasitics -placement

  # Rounds
  # Each round sizes the cells of the chains that miss. A chain that still
  # misses by more than a pad's step then takes a pad if it is early or
  # loses one if it is late, so that it does not swing between two states.
  # An early chain without pads that is late at all hangs from the next
  # level up. The last round only sizes, so that no chain ends on an untried
  # change. A chain that no step changed is left alone until the others move
  # it by a picosecond.
  set total_rounds 0
  foreach pass {chains tree} {
    if {$pass eq "tree"} {
      if {$::skew_tree_slew eq "" || ![tree_slew_repair $::skew_tree_slew]} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
    }
    set stuck {}
    for {set round 1} {$round <= $::skew_rounds} {incr round} {
      set reference [skew_reference $scheduled $scene]
      set todo {}
      for {set index 0} {$index < $count} {incr index} {
        set score [skew_score [lindex $chains $index] $reference $scene]
        if {[dict exists $stuck $index] && abs($score - [dict get $stuck $index]) < 1.0} {
          continue
        }
        dict unset stuck $index
        if {$score > $::skew_tolerance} {
          lappend todo $index
        }
      }
      if {![llength $todo]} {
        break
      }
      set changed [skew_trim chains $todo $reference $scene]
      if {$round == $::skew_rounds} {
        break
      }
      set misses [lmap index $todo { skew_miss [lindex $chains $index] $reference $scene }]
      foreach index $todo miss $misses {
        set chain [lindex $chains $index]
        set before [dict get $chain cells]
        set pads [dict get $chain pads]
        set hang [dict get $chain level]
        if {$miss < -$::skew_step && $pads < $::skew_most_pads} {
          set cell ""
          dict for {name delay} $::skew_pad_delays {
            if {$cell eq "" || abs($delay + $miss) < abs([dict get $::skew_pad_delays $cell] + $miss)} {
              set cell $name
            }
          }
          skew_add chain $cell [dict get $chain location]
          dict incr chain pads
        } elseif {$miss > $::skew_step && $pads} {
          skew_drop chain
        } elseif {$miss > $::skew_tolerance && !$pads && $hang >= 0 && $hang + 1 < [llength [dict get $chain path]]} {
          skew_hang chain [expr {$hang + 1}]
        }
        if {$index ni $changed && [dict get $chain cells] eq $before} {
          dict set stuck $index [expr {abs($miss)}]
        }
        lset chains $index $chain
      }
      detailed_placement
      estimate_parasitics -placement
    }
    incr total_rounds [expr {$round - 1}]
  }

  if {[llength $barred]} {
    set_dont_use $barred
  }

  # Outcome
  set reference [skew_reference $scheduled $scene]
  set cells 0
  foreach chain $chains {
    incr cells [llength [dict get $chain cells]]
    set miss [skew_miss $chain $reference $scene]
    set slew [skew_slew $chain]
    if {abs($miss) > $::skew_warning || $slew > $::skew_max_slew} {
      puts [format "skew schedule: warning, a chain of %s on %s misses its plan by %.1f ps, slew %.1f ps" \
              [dict get $chain group] [[lindex [dict get $chain sinks] 0] getName] $miss $slew]
    }
  }
  set rounds $total_rounds
  puts [format "skew schedule: %d chains of %d cells on %s after %d %s, %s now at %.1f ps" \
          $count $cells $level $rounds [expr {$rounds == 1 ? "round" : "rounds"}] $::skew_clock $reference]
}

proc report_skew_schedule {level file} {
  set rows [skew_rows $level]
  set scheduled {}
  set endpoints {}
  foreach row $rows {
    lassign $row group offset patterns
    dict set endpoints $group [skew_endpoints $group $patterns]
    foreach pin [dict get $endpoints $group] {
      dict set scheduled [get_full_name $pin] $group
    }
  }
  set figures {}
  foreach corner {SS FF} {
    set scene [skew_scene $corner]
    set reference [skew_reference $scheduled $scene]
    foreach row $rows {
      set group [lindex $row 0]
      set offsets [lmap pin [dict get $endpoints $group] { expr {[skew_arrival $pin $scene] - $reference} }]
      dict lappend figures $group [tcl::mathfunc::min {*}$offsets] \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]
    }
  }
  set lines [list "group,endpoints,planned_ps,ss_min_ps,ss_mean_ps,ss_max_ps,ff_min_ps,ff_mean_ps,ff_max_ps"]
  foreach row $rows {
    lassign $row group offset patterns
    lappend lines [join [list $group [llength [dict get $endpoints $group]] $offset \
                           {*}[lmap value [dict get $figures $group] { format %.1f $value }]] ,]
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
}
