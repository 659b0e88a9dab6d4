# After the clock tree of the top

# cfg_clk divider, clocked from the root of the core_clk tree: the output
# of the core_clk test clock mux
set block [ord::get_db_block]
set core_mux [$block findInst u_clocks.u_core_clock_mux.u_mux]
set core_root [[$core_mux findITerm Y] getNet]
$::divider_clock connect $core_root

# Test inputs of the other test clock muxes
# In shift mode scan_clk reached the cfg_clk and rx_clk muxes straight from
# its port, about 350 ps before it reached the partitions' core_clk pins
# through the core_clk tree, and the paths between the two domains inside
# each partition missed hold by up to 600 ps in flat timing. Each mux now
# takes scan_clk where its partner does: the cfg_clk mux at the root, like
# the divider, and each rx_clk mux at its partition's core_clk pin. In shift
# mode these nets carry scan_clk, and in functional mode the muxes ignore
# the input, so the logic is unchanged.
proc connect_test_clock {mux_name net} {
  set test_input [[[ord::get_db_block] findInst $mux_name] findITerm B1]
  set old_net [$test_input getNet]
  $test_input disconnect
  $test_input connect $net

  # Buffers that fed only this input go with it
  while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}
connect_test_clock u_clocks.u_cfg_clock_mux.u_mux $core_root
for {set port 0} {$port < 8} {incr port} {
  set partition_clock [[[$block findInst u_port$port] findITerm core_clk] getNet]
  connect_test_clock "u_clocks.g_rx_clock\\\[$port\\\].u_rx_clock_mux.u_mux" $partition_clock
}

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

# Skew schedule, built on the tree and recorded planned against achieved
source flow/common/skew_schedule.tcl
apply_skew_schedule fhrx
report_skew_schedule fhrx $::env(REPORTS_DIR)/skew_schedule.csv
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement
