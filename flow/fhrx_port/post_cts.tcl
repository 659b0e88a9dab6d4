# After the clock tree of the port partition

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can only find once the tree stands. Read it again with the tree
# marked as built. The flow scripts have unset SDC_FILE by this stage, so the
# path comes under a name of our own, and the old port delays are removed
# first so that none is left without its reference pin.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Skew schedule, built on the tree and recorded planned against achieved
source flow/common/skew_schedule.tcl
apply_skew_schedule fhrx_port
report_skew_schedule fhrx_port $::env(REPORTS_DIR)/skew_schedule.csv
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement
