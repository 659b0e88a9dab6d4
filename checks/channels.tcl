# Plain channels of the top: gaps without rows between hard objects

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# The final database, or a DEF with its LEFs
set from_database [expr {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""}]
if {$from_database} {
  set inputs [list $::env(DATABASE)]
} else {
  set inputs [list {*}$::env(LEF_FILES) $::env(DEF_FILE)]
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "no layout file $input"
  }
}
if {$failures} {
  puts "Channel check: $failures failures"
  exit 1
}
if {$from_database} {
  read_db $::env(DATABASE)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit $::env(CHANNEL_LIMIT)

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Hard objects: the partitions and the SRAM banks
set objects {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^(u_port[0-9]+|u_bank[0-9]+\.u_ram)$} $name]} {
    set box [$inst getBBox]
    dict set objects $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [llength [lsearch -all -regexp [dict keys $objects] {^u_port}]]
puts "[dict size $objects] hard objects, $partitions of them partitions"
if {$partitions == 0} {
  fail "no partition instance u_port* stands in the layout"
}

# The core's edges, as objects of no width
set edges [dict create \
  "west edge" [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  "east edge" [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  "south edge" [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  "north edge" [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc holds_rows {gap} {
  global rows
  foreach row $rows {
    if {[overlaps $row $gap]} {
      return 1
    }
  }
  return 0
}

proc blocked {gap first second} {
  global objects
  dict for {name box} $objects {
    if {$name ne $first && $name ne $second && [overlaps $box $gap]} {
      return 1
    }
  }
  return 0
}

# Gaps
# Two objects face each other across a gap where their sides overlap and no
# third object stands between them. The gap is plain when no row crosses it,
# and then it must not be wider than the limit. Abutting objects leave no gap.
set gaps {}
set all [dict merge $objects $edges]
dict for {first a} $objects {
  lassign $a ax0 ay0 ax1 ay1
  dict for {second b} $all {
    if {$first eq $second} {
      continue
    }
    lassign $b bx0 by0 bx1 by1
    set candidates {}
    if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
      lappend candidates [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] [expr {$bx0 - $ax1}]
    }
    if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend candidates [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] [expr {$by0 - $ay1}]
    }
    if {[dict exists $edges $second]} {
      if {$bx1 <= $ax0 && min($ay1, $by1) > max($ay0, $by0)} {
        lappend candidates [list $bx1 $ay0 $ax0 $ay1] [expr {$ax0 - $bx1}]
      }
      if {$by1 <= $ay0 && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend candidates [list $ax0 $by1 $ax1 $ay0] [expr {$ay0 - $by1}]
      }
    }
    foreach {gap width} $candidates {
      if {$width > 0 && ![blocked $gap $first $second]} {
        lappend gaps [list $first $second $gap $width]
      }
    }
  }
}

set plain 0
set widest ""
foreach entry $gaps {
  lassign $entry first second gap width
  if {[holds_rows $gap]} {
    continue
  }
  incr plain
  if {$widest eq "" || $width > [lindex $widest 3]} {
    set widest $entry
  }
  if {[um $width] > $limit} {
    fail [format "plain channel of %.2f um between %s and %s, over %s um" [um $width] $first $second $limit]
  }
}
if {$widest eq ""} {
  fail "no plain channel found among [llength $gaps] gaps"
  puts "fhrx_plain_channel: no figure, limit at most $limit um"
} else {
  lassign $widest first second gap width
  puts [format "fhrx_plain_channel: widest %.2f um between %s and %s, %d plain of %d gaps, limit at most %s um" \
    [um $width] $first $second $plain [llength $gaps] $limit]
}

puts "Channel check: $failures failures"
if {$failures} {
  exit 1
}
