# Trial of the cfg_clk balance, not part of the flow (runs/2026-12-21-cfg-balance-trials.rst)
#
# Third trial: sourced at the end of a copy of flow/fhrx/pre_cts.tcl, in a
# copy of the top's work folder that holds its placement, with the flow's
# clock-tree step (do-cts) run there and flow/fhrx/post_cts.tcl unchanged.
# The divider, the cells of its toggle loop and the cfg_clk mux with its
# select inverter go beside the core_clk mux, so that the tree builder
# starts the cfg_clk tree at the root of the core_clk tree.
set core_mux [$block findInst u_clocks.u_core_clock_mux.u_mux]
lassign [$core_mux getLocation] rx ry
set div [$block findInst {u_clocks.divider_q$_DFF_P_}]
set moved [list $div [$block findInst u_clocks.u_cfg_clock_mux.u_mux] [$block findInst u_clocks.u_cfg_clock_mux.u_sel_inv]]
foreach it [[[$div findITerm QN] getNet] getITerms] {
  if {[$it isInputSignal]} { lappend moved [$it getInst] }
}
lappend moved [[[$div findITerm D] getNet] getFirstOutput]
set moved [lsort -unique [lmap m $moved {expr {[string match *dbITerm* $m] ? [$m getInst] : $m}}]]
foreach inst $moved {
  if {$inst eq $div} continue
  puts "pre_cts trial: moving [$inst getName] [[$inst getMaster] getName]"
  $inst setLocation $rx $ry
  $inst setPlacementStatus PLACED
}
$div setLocation $rx $ry
$div setPlacementStatus PLACED
detailed_placement
