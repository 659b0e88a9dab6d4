# Port partition fhrx_port, for the OpenROAD flow scripts

include flow/common/asap7.mk

export DESIGN_NAME = fhrx_port
export PLATFORM = asap7
export SDC_FILE = flow/fhrx_port/flow_func.sdc

# Libraries
export CORNER = WC
export ASAP7_USE_VT = $(FLOW_VT)
# The platform sets its own list after this file
override export DONT_USE_CELLS = $(FLOW_DONT_USE)

# Floorplan
# The core is sized from the synthesized area, with scan flops, and is
# twice as wide as tall. The clock tree, repair and about 3,100 hold
# buffers add 13% to that area, so 51% of the core at synthesis ends near
# the specification's 58% after routing (65.5% when sized for 58%).
export CORE_UTILIZATION = 51
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/fhrx_port/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL = flow/fhrx_port/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/fhrx_port/pins.tcl
# Pins at least four M4 tracks apart. At the default two, the 280 east pins
# packed into the top 22 um of the edge.
export PLACE_PINS_ARGS = -min_distance 0.192
export SCAN_CHAINS = core_clk {0 1 2} rx_clk {3}
# Registers on scheduled clocks, by name pattern, which are stitched into a
# segment of their own: the flow table's F2 registers. The four plain
# registers nearest to the last of them close the chain. A chain that ended
# on an F2 register made it a port register of scan_out, and its +50 ps
# offset then read as 47.6 ps of port skew at SS, against 50.
export SCAN_OWN_SEGMENTS = u_flow.f2_hit_q* u_flow.f2_index_q* u_flow.f2_stream_q* u_flow.f2_expected_q* u_flow.f2_written_q*
export SCAN_PLAIN_TAIL = 4
