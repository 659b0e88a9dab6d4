# Stitch the scan chains by location, after the first global placement

source flow/common/scan.tcl

set block [ord::get_db_block]
set synchronizers [scan_synchronizer_prefixes $block]

# Chains of each clock domain, by scan port index
set chains_of_domain $::env(SCAN_CHAINS)
set scheduled_patterns $::env(SCAN_OWN_SEGMENTS)

# Scan registers by domain
set members {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {[scan_is_synchronizer [scan_plain_name $inst] $synchronizers]} {
    continue
  }
  set domain [scan_clock_port $inst]
  if {![dict exists $chains_of_domain $domain]} {
    utl::error FLW 801 "Scan register [$inst getName] is clocked from '$domain', which has no chain."
  }
  dict lappend members $domain $inst
}

# Serpentine order through strips of the core, so that each link is short.
# Strips are sized so that their flops stand about as far apart along the
# strip as the strips do across it.
proc serpentine {cells core} {
  set width [expr {[$core dx]}]
  set height [expr {[$core dy]}]
  set strips [expr {max(1, round(sqrt([llength $cells] * double($height) / $width)))}]
  set pitch [expr {double($height) / $strips}]
  set keyed {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set strip [expr {min($strips - 1, int(($y - [$core yMin]) / $pitch))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $cell]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# With SCAN_GROUP_BY_GATE set, the registers behind one clock gate follow
# each other in the chain, and the gates' groups and the free registers
# are ordered by location among themselves. A link then stays inside one
# branch of the clock tree, where the skew and so the hold cells are least.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

proc center {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  list [expr {round($x / [llength $cells])}] [expr {round($y / [llength $cells])}]
}

proc scan_order {cells core} {
  if {![info exists ::env(SCAN_GROUP_BY_GATE)] || !$::env(SCAN_GROUP_BY_GATE)} {
    return [serpentine $cells $core]
  }
  set groups {}
  set free {}
  foreach cell $cells {
    set gate [clock_gate_of $cell]
    if {$gate eq ""} {
      lappend free $cell
    } else {
      dict lappend groups $gate $cell
    }
  }

  # Groups and free registers, each at its place, in serpentine order
  set width [expr {[$core dx]}]
  set height [expr {[$core dy]}]
  set items [expr {[llength $free] + [dict size $groups]}]
  set strips [expr {max(1, round(sqrt($items * double($height) / $width)))}]
  set pitch [expr {double($height) / $strips}]
  set keyed {}
  foreach cell $free {
    lassign [$cell getLocation] x y
    set strip [expr {min($strips - 1, int(($y - [$core yMin]) / $pitch))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] [list $cell]]
  }
  dict for {gate members} $groups {
    lassign [center $members] x y
    set strip [expr {min($strips - 1, int(($y - [$core yMin]) / $pitch))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] [serpentine $members $core]]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

set core [$block getCoreArea]
set stitched 0
dict for {domain chain_ports} $chains_of_domain {
  if {![dict exists $members $domain]} {
    utl::error FLW 802 "No scan registers on $domain."
  }

  # Scheduled registers stay together near the end of the domain's last
  # chain. With SCAN_PLAIN_TAIL set, each pattern of SCAN_OWN_SEGMENTS gets
  # a segment of its own, so that a link joins two registers of different
  # clock offsets only at a segment's end, and that many plain registers,
  # the nearest to the last scheduled one, close the chain: a scan port
  # then never meets a scheduled register, whose offset clock would count
  # against the port registers' skew.
  set tail_count [expr {[info exists ::env(SCAN_PLAIN_TAIL)] ? $::env(SCAN_PLAIN_TAIL) : 0}]
  set plain {}
  set scheduled {}
  set segments [lrepeat [llength $scheduled_patterns] {}]
  foreach inst [dict get $members $domain] {
    set own -1
    set index 0
    foreach pattern $scheduled_patterns {
      if {$own < 0 && [string match $pattern [scan_plain_name $inst]]} {
        set own $index
      }
      incr index
    }
    if {$own >= 0} {
      lappend scheduled $inst
      lset segments $own [concat [lindex $segments $own] [list $inst]]
    } else {
      lappend plain $inst
    }
  }
  if {$tail_count > 0 && [llength $scheduled]} {
    set scheduled_order {}
    foreach segment $segments {
      if {[llength $segment]} {
        lappend scheduled_order {*}[scan_order $segment $core]
      }
    }
    set plain_order [scan_order $plain $core]
    if {[llength $plain_order] <= $tail_count} {
      utl::error FLW 803 "$domain has too few plain registers for a tail of $tail_count."
    }
    lassign [[lindex $scheduled_order end] getLocation] last_x last_y
    set by_distance {}
    set position 0
    foreach cell $plain_order {
      lassign [$cell getLocation] x y
      lappend by_distance [list [expr {abs($x - $last_x) + abs($y - $last_y)}] $position]
      incr position
    }
    set tail_positions [lmap item [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$tail_count - 1}]] { lindex $item 1 }]
    set head {}
    set position 0
    foreach cell $plain_order {
      if {$position ni $tail_positions} {
        lappend head $cell
      }
      incr position
    }
    # The tail runs from the register nearest the last scheduled one outward
    set tail [lmap position $tail_positions { lindex $plain_order $position }]
    set order [concat $head $scheduled_order $tail]
  } else {
    set order [concat [scan_order $plain $core] [scan_order $scheduled $core]]
  }
  set is_scheduled {}
  foreach inst $scheduled {
    dict set is_scheduled [$inst getName] 1
  }

  # Equal shares, in order
  set count [llength $chain_ports]
  set total [llength $order]
  # With a plain tail, a boundary between two shares moves to the nearest
  # place with plain registers on both sides of it, so that no chain starts
  # or ends on a scheduled register.
  proc plain_at {order position is_scheduled} {
    expr {![dict exists $is_scheduled [[lindex $order $position] getName]]}
  }
  set bounds [list 0]
  for {set chain 1} {$chain < $count} {incr chain} {
    set bound [expr {$chain * $total / $count}]
    if {$tail_count > 0} {
      set found -1
      for {set step 0} {$found < 0 && $step < $total} {incr step} {
        foreach candidate [list [expr {$bound + $step}] [expr {$bound - $step}]] {
          if {$found < 0 && $candidate > [lindex $bounds end] && $candidate < $total
              && [plain_at $order [expr {$candidate - 1}] $is_scheduled] && [plain_at $order $candidate $is_scheduled]} {
            set found $candidate
          }
        }
      }
      if {$found < 0} {
        utl::error FLW 805 "No place between plain registers for the start of scan chain [lindex $chain_ports $chain]."
      }
      set bound $found
    }
    lappend bounds $bound
  }
  lappend bounds $total
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [lindex $bounds $chain]
    set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
    if {$last < $first} {
      utl::error FLW 804 "Scan chain [lindex $chain_ports $chain] on $domain got no registers."
    }
    set cells [lrange $order $first $last]
    set index [lindex $chain_ports $chain]

    # scan_in to the first register
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $net
    }

    # Each register to the next
    foreach cell $cells {
      [$cell findITerm SI] connect $net
      set net [[$cell findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$cell getName].scan_link"]
        [$cell findITerm QN] connect $net
      }
    }

    # The last register to scan_out, in place of its tie cell
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }

    puts "Scan chain $index on $domain: [llength $cells] registers"
    incr stitched [llength $cells]
  }
}
puts "Scan stitch: $stitched registers in [llength [concat {*}[dict values $chains_of_domain]]] chains"
