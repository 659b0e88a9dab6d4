# One SDC file of a level and mode as signed off: sourced files inlined, and
# the port budgets' clock references resolved on the routed layout

set budget_script $::env(BUDGET_SCRIPT)

# Text of a constraints file with every sourced file in its place
proc inline {file depth} {
  if {$depth > 8} {
    utl::error FLW 911 "Constraints source each other deeper than 8 files at $file."
  }
  set text [open $file]
  set lines {}
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {$sourced eq $::budget_script} {
        lappend lines "# (port budget script $sourced resolved below)" @BUDGETS@
      } elseif {![file readable $sourced]} {
        utl::error FLW 912 "$file sources $sourced, which can't be read."
      } else {
        lappend lines "# begin $sourced" {*}[inline $sourced [expr {$depth + 1}]] "# end $sourced"
      }
    } else {
      lappend lines $line
    }
  }
  close $text
  return $lines
}
set lines [inline $::env(SDC_FILE) 0]

# The layout as sign-off times it
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The budget script picks, for each clock, the register whose clock arrival is
# nearest the mean of the tree. The pick goes into the file as a table, so
# that it reads without the budget script.
set references {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set options [at_mean_arrival $clock]
  set reference [lsearch -exact $options -reference_pin]
  if {$reference >= 0} {
    set pin [get_full_name [lindex $options [expr {$reference + 1}]]]
    if {[llength [get_pins -quiet $pin]] != 1} {
      utl::error FLW 913 "The reference pin $pin of $clock can't be found again by its name."
    }
    dict set references $clock $pin
    puts "$clock: reference pin $pin"
  }
}

set resolved [list \
  "# Port budgets count from the register nearest the mean clock arrival," \
  "# found on the routed layout at the $::env(CORNER) corner." \
  "set ::handoff_reference_pins {" ]
dict for {clock pin} $references {
  lappend resolved "  [list $clock] [list $pin]"
}
lappend resolved "}" \
  "proc at_mean_arrival {clock} {" \
  "  if {!\[dict exists \$::handoff_reference_pins \$clock\]} {" \
  "    return \[list -clock \$clock\]" \
  "  }" \
  "  list -clock \$clock -reference_pin \[get_pins \[dict get \$::handoff_reference_pins \$clock\]\]" \
  "}"

set output [open $::env(OUTPUT_FILE) w]
puts $output "# [file tail $::env(SDC_FILE)] with its sourced files inlined"
foreach line $lines {
  if {$line eq "@BUDGETS@"} {
    puts $output [join $resolved \n]
  } else {
    puts $output $line
  }
}
close $output
