# Swap plain flip-flops for their scan twins, after the floorplan

source flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers [scan_synchronizer_prefixes $block]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  if {[scan_is_synchronizer [scan_plain_name $inst] $synchronizers]} {
    incr kept
    continue
  }
  # Registers that SCAN_KEEP_PLAIN names stay plain too, such as a clock
  # divider, whose output is a clock net: a scan link on it would put the
  # next register's scan input on that clock net.
  set plain_pattern 0
  if {[info exists ::env(SCAN_KEEP_PLAIN)]} {
    foreach pattern $::env(SCAN_KEEP_PLAIN) {
      if {[string match $pattern [scan_plain_name $inst]]} {
        set plain_pattern 1
      }
    }
  }
  if {$plain_pattern} {
    incr kept
    continue
  }

  # Rebuild the register under its own name on the scan master
  $inst rename "${name}.plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Scan swap: $swapped flip-flops to scan masters, $kept synchronizer stages and listed registers kept plain"
