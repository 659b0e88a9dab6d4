# After the clock tree of the top

# cfg_clk divider, clocked from the root of the core_clk tree: the output
# of the core_clk test clock mux
set block [ord::get_db_block]
set core_mux [$block findInst u_clocks.u_core_clock_mux.u_mux]
$::divider_clock connect [[$core_mux findITerm Y] getNet]

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can only find once the tree stands. Read it again with the tree
# marked as built, after removing the old port delays so that none is left
# without its reference pin.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement
