# Trial of the cfg_clk balance, not part of the flow (runs/2026-12-21-cfg-balance-trials.rst)
#
# Reads a clock-tree database (DB) at SS (SS: the standard-cell views, as
# in the flow's slow corner), estimates wires from placement as the flow
# does, and prints the cfg_clk tree's levels, the clock path of the latest
# cfg_clk register and the clock arrivals of core_clk and cfg_clk at their
# registers, from the sign-off procedures that the SDC sources for its port
# budgets (only the router's timer has them). Run from the checkout's root
# with PLATFORM_DIR set.
foreach lib [concat $::env(SS) [list /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib build/fhrx_port/final/fhrx_port_slow.lib]] { read_liberty $lib }
read_db $::env(DB)
set block [ord::get_db_block]
set mux [$block findInst u_clocks.u_cfg_clock_mux.u_mux]
foreach it [$mux getITerms] { set n [$it getNet]; if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { puts "mux [[$it getMTerm] getName] net [$n getName] iterms [llength [$n getITerms]] bterms [llength [$n getBTerms]]" } }
set div [$block findInst {u_clocks.divider_q$_DFF_P_}]
foreach it [$div getITerms] { set n [$it getNet]; if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { puts "div [[$it getMTerm] getName] net [$n getName] drv [[[$n getFirstOutput] getInst] getName]" } }
set qn [[$div findITerm QN] getNet]
foreach it [$qn getITerms] { puts "  QN load [[$it getInst] getName] [[[$it getInst] getMaster] getName] [[$it getMTerm] getName]" }
set root [[$mux findITerm Y] getNet]
set queue [list [list $root 0]]; set levels {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net lvl; set queue [lrange $queue 1 end]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    if {[regexp {^BUF|^INV} [[$inst getMaster] getName]]} { dict incr levels "buf$lvl"; lappend queue [list [[$inst findITerm Y] getNet] [expr $lvl+1]] } else { dict incr levels "sink$lvl [[$inst getMaster] getName]" }
  }
}
puts "cfg tree: $levels"
set ::clock_tree_built 1
read_sdc constraints/fhrx_func.sdc
set_propagated_clock [all_clocks]
source flow/common/clock_rc.tcl
estimate_parasitics -placement
foreach name {core_clk cfg_clk} {
  dict for {corner pins} [::clock_arrival::sinks $name] {
    set times [dict values $pins]
    puts [format "%s %s n=%d min %.1f max %.1f mean %.1f" $name $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times]/[llength $times]}]]
  }
}
set pins [dict get [::clock_arrival::sinks cfg_clk] default]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $pins] 0]
set iname [regsub {/[^/]*$} [get_full_name $latest] {}]
report_checks -path_delay min -to [get_pins $iname/D] -format full_clock_expanded -fields {fanout cap slew}
