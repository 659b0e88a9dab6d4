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

  # Scheduled registers stay together at the end of the domain's last chain
  set plain {}
  set scheduled {}
  foreach inst [dict get $members $domain] {
    set own 0
    foreach pattern $scheduled_patterns {
      if {[string match $pattern [scan_plain_name $inst]]} {
        set own 1
      }
    }
    if {$own} {
      lappend scheduled $inst
    } else {
      lappend plain $inst
    }
  }
  set order [concat [scan_order $plain $core] [scan_order $scheduled $core]]

  # Equal shares, in order
  set count [llength $chain_ports]
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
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
