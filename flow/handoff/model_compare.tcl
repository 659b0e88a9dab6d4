# Compare a level's port timing from its netlist with that from its timing model

lassign $argv netlist_file model_file corner report_file
set floor_ps 5.0
set fraction 0.05

proc figures {file} {
  set figures {}
  set text [open $file]
  while {[gets $text line] >= 0} {
    lassign $line kind clock port value
    if {[llength $line] == 4 && $kind in {clock_to_out_max clock_to_out_min setup hold}} {
      dict set figures [list $kind $clock $port] $value
    }
  }
  close $text
  return $figures
}

set netlist [figures $netlist_file]
set model [figures $model_file]
set failures 0
set report [open $report_file a]
if {![dict size $netlist]} {
  puts $report "FAIL: $corner: no figures from the netlist"
  incr failures
}
dict for {key value} $netlist {
  lassign $key kind clock port
  set modelled [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
  if {![string is double -strict $value] || ![string is double -strict $modelled]} {
    set difference -
    set verdict FAIL
  } else {
    set difference [expr {$modelled - $value}]
    set limit [expr {max($floor_ps, $fraction * abs($value))}]
    set verdict [expr {abs($difference) > $limit ? "FAIL" : "pass"}]
    set difference [format %+.1f $difference]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-7s %-16s %-10s %-16s %9s %9s %8s  %s" $corner $kind $clock $port $value $modelled $difference $verdict]
}
close $report
exit [expr {$failures ? 1 : 0}]
