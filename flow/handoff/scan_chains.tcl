# Scan chains of a routed level, traced from each scan_in port to its scan_out port

source flow/common/scan.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]

# Chains of a hardened partition, as its own chain file gives them
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set chain_file [open $::env(PARTITION_CHAINS)]
  while {[gets $chain_file line] >= 0} {
    if {[regexp {^(\d+)\s+scan_in\S*\s+scan_out\S*\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> index domain length polarity]} {
      dict set partition_chains $index [list $domain $length $polarity]
    }
  }
  close $chain_file
}

# What a net reaches through buffers and inverters: scan inputs of
# registers, scan inputs of a partition, and scan_out ports, each with the
# number of inverters on the way
proc reached {net} {
  set parity [dict create [$net getName] 0]
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set inverters [dict get $parity [$net getName]]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list register $inst $inverters]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list partition [list $inst $chain] $inverters]
      } elseif {[scan_is_repeater $inst]} {
        set inverting [string match -nocase *INV* [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          set next [$out getNet]
          if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $parity [$next getName]]} {
            dict set parity [$next getName] [expr {$inverters + $inverting}]
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set problems 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  puts "FAIL: $level has no scan_in ports"
  exit 1
}

set instance_count [llength [$block getInsts]]
set table {}
set orders {}
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set inverters 0
  set length 0
  set end ""
  set domains {}
  while {$end eq ""} {
    set found [expr {$net eq "NULL" ? {} : [reached $net]}]
    if {[llength $found] != 1} {
      puts "FAIL: chain $index reaches [llength $found] scan inputs or outputs after $length registers"
      incr problems
      break
    }
    lassign [lindex $found 0] kind target link_inverters
    incr inverters $link_inverters
    if {$kind eq "port"} {
      set end $target
    } elseif {$kind eq "register"} {
      incr length
      if {$length > $instance_count} {
        puts "FAIL: chain $index loops"
        incr problems
        break
      }
      set domain [scan_clock_port $target]
      dict set domains $domain 1
      set output [$target findITerm QN]
      if {$output eq "NULL"} {
        set output [$target findITerm Q]
      } else {
        # The SDFH cells drive QN from the stored bit
        incr inverters
      }
      lappend order [list [scan_plain_name $target] [[$target getMaster] getName] $domain]
      set net [$output getNet]
    } else {
      lassign $target inst chain
      if {![dict exists $partition_chains $chain]} {
        puts "FAIL: chain $index runs through [$inst getName] chain $chain, which the partition's chain file lacks"
        incr problems
        break
      }
      lassign [dict get $partition_chains $chain] domain partition_length polarity
      incr length $partition_length
      incr inverters [expr {$polarity eq "inverted"}]
      dict set domains "$domain of [$inst getName]" 1
      lappend order [list "[scan_plain_name $inst] chain $chain" "[[$inst getMaster] getName], $partition_length registers" $domain]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    puts "FAIL: chain $index ends at $end"
    incr problems
  }
  set polarity [expr {$inverters % 2 ? "inverted" : "true"}]
  lappend table [format "%-5s %-13s %-14s %-24s %7s  %s" $index "scan_in\[$index\]" $end [join [dict keys $domains] +] $length $polarity]
  dict set orders $index $order
}

set output [open $::env(CHAIN_FILE) w]
puts $output "Scan chains of $level, traced on its routed database from each scan_in port to its scan_out port"
puts $output ""
puts $output [format "%-5s %-13s %-14s %-24s %7s  %s" chain scan_in scan_out "clock domain" length "scan_out polarity"]
puts $output [join $table \n]
dict for {index order} $orders {
  puts $output ""
  puts $output "Chain $index, from scan_in\[$index\] to scan_out\[$index\]"
  set position 0
  foreach entry $order {
    lassign $entry name master domain
    puts $output [format "%6d  %-60s %-28s %s" [incr position] $name $master $domain]
  }
}
close $output

puts "[llength $chains] chains of $level traced, $problems problems"
exit [expr {$problems ? 1 : 0}]
