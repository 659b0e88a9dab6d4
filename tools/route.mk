# Layout after placement: what the flow takes from laypnr beyond OpenROAD's
# commands

# Clock tree bounds, appended to the flow's CTS_ARGS. Skew is held to 50 ps
# with the routing reserve, inside the 80 ps of rx_clk, and register clock
# pins are aimed at 60 ps of slew.
LAYOUT_CTS_ARGS := -max_skew 50 -max_slew 60

# Repair on extracted wires in both modes, which the flow runs after
# detailed routing as its POST_DETAIL_ROUTE_TCL hook
LAYOUT_ROUTE_HOOK := tools/route_repair.tcl

# The top's hook adds a hold reserve at its ports to the same repair
LAYOUT_TOP_ROUTE_HOOK := tools/top_route_repair.tcl

# At the top the cfg_clk tree is not delayed behind core_clk's to spare hold
# cells on the 2:1 paths: the divider, clocked from the root of core_clk,
# balances the two instead.
LAYOUT_TOP_CTS_ARGS := $(LAYOUT_CTS_ARGS) -no_tree_balance
