# Timing repair on extracted wires after detailed routing, run by the flow
# scripts as their POST_DETAIL_ROUTE_TCL hook

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1

# Functional mode
# The first set_mode drops the constraints that the flow read, and the SDC
# is read again so that the port budgets count from the mean clock arrival
# of the routed tree, as at sign-off.
set_mode func
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# Shift mode
# The flow times the functional mode alone. In shift mode scan_en is timed
# and the crossings between rx_clk and core_clk are checked for hold, which
# left misses of up to 33 ps at the first synchronizer stages and at the one
# scan enable pin that scan_en reaches without a buffer. The scenes must
# exist before the SDC is read, or the port budgets get no reference pin.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

# Both modes at both corners. The estimates before routing price the clock
# wires above extraction, so the trees shift unevenly once routed, and the
# functional hold at FF fell from the 10 ps margin to 5.9 ps. The margin is the
# flow's ROUTE_HOLD_MARGIN, the HOLD_SLACK_MARGIN of the tree and global route.
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
