# Top level fhrx from the clock tree to GDS. The placement stages read
# config.mk alone, so that what they produce stays as it was.

include flow/fhrx/config.mk

# Both corners, SS and FF, in every repair, with each corner's view of the
# partition and the banks' one typical view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_LIBS)/fakeram7_2048x39.lib $(PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_LIBS)/fakeram7_2048x39.lib $(PARTITION_FAST_LIB)
export LAYER_PARASITICS_FILE = flow/common/clock_rc.tcl

# Clock tree
# Repair waits for the hook after the tree, which reads the constraints
# again so that the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/fhrx/pre_cts.tcl
export POST_CTS_TCL = flow/fhrx/post_cts.tcl
export FLOW_FUNC_SDC = flow/fhrx/flow_func.sdc
export FLOW_SHIFT_SDC = flow/fhrx/flow_shift.sdc
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx12_ASAP7_75t_L $(LAYOUT_CTS_ARGS)

# Repair
# The same hold margin as in the partition. With 15 ps the hold buffers took
# 10.35% of the cell area, against 10%, because nearly every scan link then
# needed one, and the longer input paths lost 36 ps of setup at SS.
export HOLD_SLACK_MARGIN = 10
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Filler cells
# They go in after detailed routing, so decaps are left out: their metal can
# break spacing to wires that are already there.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# GDS
# The partitions come from their own GDS. The kit's banks have a LEF but no
# layout, so their cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram7_2048x39

# Final report
export PRE_FINAL_REPORT_TCL = flow/fhrx/pre_final_report.tcl

# Cells
override export DONT_USE_CELLS = $(ROUTE_DONT_USE)
