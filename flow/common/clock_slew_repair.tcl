# Slew repair of the clock network, on placement estimates at SS
#
# The constraints bound slew on clock paths at 80 ps, at every pin and not
# only at the registers. The tree builder aims its pins at 60 ps, but it
# leaves some long wires between levels, and the skew schedule hangs many
# chain inputs on one tree net. In the layout of commit bdb25c9 the
# sign-off extraction gave 91.6 ps at SS at the input of a leaf buffer
# 126 um from its driver, where the placement estimate had 67.8 ps, and
# 81.5 ps at a buffer 125 um from its driver, and a BUFx4 of the tree drove
# twelve chain inputs at 75.0 ps on the flow's own extraction.
#
# Each round measures the worst slew at the loads of every clock net that a
# tree buffer drives. On a net over the long-wire target whose farthest
# load lies more than clock_slew_far um away, a lone tree buffer at the far
# end moves to the free place outside the macros where its input wire and
# its own wires are best balanced, which adds no cell to the path; failing
# that, the driver takes BUFx24, and failing that, the far loads get a
# BUFx12 where it best halves the wire. On a net over the load target, a
# driver smaller than BUFx12 takes BUFx12. Every new size keeps the cell's
# threshold voltage. With -keep_cells only the move and BUFx12 apply, for
# use after the skew schedule. Moved and new cells are legalized after
# each round.

set ::clock_slew_far 60.0
set ::clock_slew_margin 1.0
set ::clock_slew_rounds 4
set ::clock_slew_cluster 40.0
set ::clock_slew_buffer BUFx12
set ::clock_slew_strongest BUFx24

proc clock_slew_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc clock_slew_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc clock_slew_of {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Places that take no cell, in um: macro outlines with a margin and
# placement blockages. Rows by their index from the core's bottom, each
# with its x spans, so that a place off every row is not free either.
proc clock_slew_obstacles {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu - $::clock_slew_margin}] \
                        [expr {[$box yMin] / $dbu - $::clock_slew_margin}] \
                        [expr {[$box xMax] / $dbu + $::clock_slew_margin}] \
                        [expr {[$box yMax] / $dbu + $::clock_slew_margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set ::clock_slew_boxes $boxes
  set ::clock_slew_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
    set index [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $height))}]
    dict lappend ::clock_slew_rows $index [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    set ::clock_slew_row_height $height
  }
}

proc clock_slew_free {x y} {
  foreach box $::clock_slew_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  set index [expr {int(floor($y / $::clock_slew_row_height))}]
  if {![dict exists $::clock_slew_rows $index]} {
    return 0
  }
  foreach span [dict get $::clock_slew_rows $index] {
    if {$x > [lindex $span 0] + 1.0 && $x < [lindex $span 1] - 1.0} {
      return 1
    }
  }
  return 0
}

# A free place for a cell that has wires to several points: of the points
# on a 1 um grid over their bounding box that lie in the core and outside
# every macro, the one whose longest wire is shortest, or "" if none
# brings the longest wire under the given length
proc clock_slew_spot {points longest} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x0 [expr {int(floor([tcl::mathfunc::min {*}$xs]))}]
  set x1 [expr {int(ceil([tcl::mathfunc::max {*}$xs]))}]
  set y0 [expr {int(floor([tcl::mathfunc::min {*}$ys]))}]
  set y1 [expr {int(ceil([tcl::mathfunc::max {*}$ys]))}]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  set best_cost $longest
  for {set x $x0} {$x <= $x1} {incr x} {
    if {$x < [$core xMin] / $dbu + 1.0 || $x > [$core xMax] / $dbu - 1.0} {
      continue
    }
    for {set y $y0} {$y <= $y1} {incr y} {
      if {$y < [$core yMin] / $dbu + 1.0 || $y > [$core yMax] / $dbu - 1.0} {
        continue
      }
      set cost 0.0
      foreach point $points {
        set cost [expr {max($cost, [clock_slew_distance $point [list $x $y]])}]
      }
      if {$cost < $best_cost && [clock_slew_free $x $y]} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Nets whose driver is on a clock path, with their driver
proc clock_slew_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
      continue
    }
    if {![llength [get_property [sta::db_to_sta_pin $driver] clocks]]} {
      continue
    }
    lappend nets [list $net $driver]
  }
  return $nets
}

# A tree buffer that may grow or move: one that the tree builder or this
# repair placed. The repeaters on the way to the cfg_clk divider and the
# divider branch buffer are sized and placed by the hook after the tree.
proc clock_slew_tree_buffer {inst} {
  set name [$inst getName]
  expr {[regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
        && ([string match clkbuf_* $name] || [string match clock_slew_* $name])}
}

proc clock_slew_upsize {inst {cell ""}} {
  if {$cell eq ""} {
    set cell $::clock_slew_buffer
  }
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
    return 0
  }
  regexp {([0-9]+)f?$} $cell -> most
  if {$size >= $most} {
    return 0
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "clock slew repair: no cell ${cell}_ASAP7_75t_$vt"
  }
  $inst swapMaster $master
  return 1
}

proc clock_slew_net_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [clock_slew_of $iterm])}]
    }
  }
  return $worst
}

# Worst load slew of every clock net over the target: a list of net,
# driver, worst slew and loads with their slews
proc clock_slew_over {target worst_name} {
  upvar 1 $worst_name worst
  set worst 0.0
  set over {}
  foreach item [clock_slew_nets] {
    lassign $item net driver
    set loads {}
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [clock_slew_of $iterm]
      set net_worst [expr {max($net_worst, $slew)}]
      lappend loads [list $iterm $slew]
    }
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst > $target} {
      lappend over [list $net $driver $net_worst $loads]
    }
  }
  return $over
}

# The loads of a net around its farthest one, as {iterms points}
proc clock_slew_far_group {from loads farthest} {
  set to [clock_slew_point $farthest]
  set group {}
  set points {}
  foreach load $loads {
    set point [clock_slew_point [lindex $load 0]]
    if {[clock_slew_distance $point $to] <= $::clock_slew_cluster
        && [clock_slew_distance $from $point] > $::clock_slew_far / 2.0} {
      lappend group [lindex $load 0]
      lappend points $point
    }
  }
  list $group $points
}

# A lone tree buffer at the far end of a long wire moves to where its input
# wire and its own wires are best balanced, and takes BUFx12 if smaller. It
# stays only if the worse of its two nets gets better. Returns 1 if moved.
proc clock_slew_move {net net_worst from far_inst far_distance} {
  set own [[$far_inst findITerm Y] getNet]
  set to [clock_slew_point [$far_inst findITerm A]]
  set ends [list $from]
  set longest $far_distance
  foreach iterm [$own getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ends [clock_slew_point $iterm]
      set longest [expr {max($longest, [clock_slew_distance $to [lindex $ends end]])}]
    }
  }
  set spot [clock_slew_spot $ends [expr {0.75 * $longest}]]
  if {$spot eq ""} {
    return 0
  }
  set before [expr {max($net_worst, [clock_slew_net_worst $own])}]
  set old_location [$far_inst getLocation]
  set old_master [$far_inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $far_inst setLocation [expr {round([lindex $spot 0] * $dbu)}] [expr {round([lindex $spot 1] * $dbu)}]
  $far_inst setPlacementStatus PLACED
  clock_slew_upsize $far_inst
  estimate_parasitics -placement
  set after [expr {max([clock_slew_net_worst $net], [clock_slew_net_worst $own])}]
  if {$after < $before} {
    puts [format "clock slew repair: %s (%s) moved to (%.1f, %.1f) on %s, %.0f um from its driver, %.1f to %.1f ps" \
            [$far_inst getName] [[$far_inst getMaster] getName] {*}$spot [$net getName] $far_distance $before $after]
    return 1
  }
  $far_inst setLocation {*}$old_location
  $far_inst swapMaster $old_master
  estimate_parasitics -placement
  return 0
}

# The far loads get a BUFx12 where it best halves the wire. Returns 1 if
# placed.
proc clock_slew_insert {net net_worst from group points far_distance} {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  set centre [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
  set spot [clock_slew_spot [list $from $centre] [expr {0.75 * [clock_slew_distance $from $centre]}]]
  if {$spot eq ""} {
    puts [format "clock slew repair: no free place between the driver of %s and its loads %.0f um away" \
            [$net getName] $far_distance]
    return 0
  }
  set pins [lmap iterm $group { sta::db_to_sta_pin $iterm }]
  set buffer [insert_buffer -buffer_cell ${::clock_slew_buffer}_ASAP7_75t_L -load_pins $pins \
                -location $spot -buffer_name clock_slew_ -net_name clock_slew_net_]
  puts [format "clock slew repair: %s at (%.1f, %.1f) drives %d loads of %s %.0f um from its driver, %.1f ps" \
          [get_full_name $buffer] {*}$spot [llength $group] [$net getName] $far_distance $net_worst]
  return 1
}

# With -keep_cells, nothing is added to a path: long wires are mended only
# by moving a tree buffer, and heavy loads by growing one to BUFx12.
# Returns the number of changes.
proc repair_clock_slew {load_target long_target args} {
  set keep_cells [expr {"-keep_cells" in $args}]
  set target [expr {min($load_target, $long_target)}]
  clock_slew_obstacles
  set edits 0
  set tried {}
  for {set round 1} {$round <= $::clock_slew_rounds} {incr round} {
    set changed 0
    foreach item [clock_slew_over $target worst] {
      lassign $item net driver net_worst loads
      set inst [$driver getInst]
      if {![clock_slew_tree_buffer $inst]} {
        continue
      }
      set from [clock_slew_point $driver]
      set farthest ""
      set far_distance 0.0
      foreach load $loads {
        set distance [clock_slew_distance $from [clock_slew_point [lindex $load 0]]]
        if {$distance > $far_distance} {
          set far_distance $distance
          set farthest [lindex $load 0]
        }
      }
      # A long wire, tried once a net
      if {$net_worst > $long_target && $far_distance > $::clock_slew_far && ![dict exists $tried [$net getName]]} {
        dict set tried [$net getName] 1
        lassign [clock_slew_far_group $from $loads $farthest] group points
        set far_inst [$farthest getInst]
        if {[llength $group] == 1 && [clock_slew_tree_buffer $far_inst]
            && [clock_slew_move $net $net_worst $from $far_inst $far_distance]} {
          incr changed
          continue
        }
        if {!$keep_cells && [clock_slew_upsize $inst $::clock_slew_strongest]} {
          puts [format "clock slew repair: %s to %s for the loads of %s %.0f um away, %.1f ps" \
                  [$inst getName] [[$inst getMaster] getName] [$net getName] $far_distance $net_worst]
          incr changed
          continue
        }
        if {!$keep_cells && [clock_slew_insert $net $net_worst $from $group $points $far_distance]} {
          incr changed
          continue
        }
      }
      # A heavy load
      if {$net_worst > $load_target && [clock_slew_upsize $inst]} {
        puts [format "clock slew repair: %s to %s, %.1f ps at the loads of %s" \
                [$inst getName] [[$inst getMaster] getName] $net_worst [$net getName]]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    incr edits $changed
    detailed_placement
    estimate_parasitics -placement
  }
  set over [clock_slew_over $load_target worst]
  foreach item $over {
    lassign $item net driver net_worst
    puts [format "clock slew repair: %s at %.1f ps, driven by %s" [$net getName] $net_worst [[$driver getInst] getName]]
  }
  puts [format "clock slew repair: %d changes, worst clock load slew %.1f ps at SS, targets %.1f ps for loads and %.1f ps for long wires" \
          $edits $worst $load_target $long_target]
  return $edits
}
