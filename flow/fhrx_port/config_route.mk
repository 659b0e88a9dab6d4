# Port partition from the clock tree to GDS. The placement stages read
# config.mk alone, so that what they produce stays as it was.

include flow/fhrx_port/config.mk

# Both corners, SS and FF, in every repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/common/clock_rc.tcl

# Clock tree
# Repair waits for the hook after the tree, which reads the constraints
# again so that the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/fhrx_port/post_cts.tcl
export FLOW_FUNC_SDC = flow/fhrx_port/flow_func.sdc
export FLOW_SHIFT_SDC = flow/fhrx_port/flow_shift.sdc
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx12_ASAP7_75t_L $(LAYOUT_CTS_ARGS)

# Repair
# Hold inside a partition reads a few ps worse in flat timing than alone,
# so it keeps 10 ps in hand. With 15 ps the hold buffers took 7.99%
# of the cell area, against 8%, and the utilization rose to 59.1%.
export HOLD_SLACK_MARGIN = 10
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Filler cells
# They go in after detailed routing, so decaps are left out: their metal can
# break spacing to wires that are already there.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
