# Top level fhrx, for the OpenROAD flow scripts

include flow/common/asap7.mk

export DESIGN_NAME = fhrx
export PLATFORM = asap7
export SDC_FILE = constraints/fhrx_func.sdc

# Libraries
# The partition's abstract comes from the top's make file, the stand-in or
# the partition flow's own.
export CORNER = WC
export ASAP7_USE_VT = $(FLOW_VT)
override export DONT_USE_CELLS = $(FLOW_DONT_USE)
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_2048x39.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(ASAP7_LIBS)/fakeram7_2048x39.lib $(PARTITION_LIB)

# Floorplan
# The outline follows the partition stack and the bank field, in um from west
# to east: the strip for the MAC port buffers, the partition column, the
# crossbar spine, four bank pair columns with the gaps between them, and the
# band for the drain, tracker and reports. Rows narrower than about 14 um
# beside a macro get no taps, so the strip and the pair channels keep 14 um
# of rows inside the row halos. The channels between partitions and the gaps
# between pair columns lie wholly inside the halos, so they get no rows and
# carry only the supply. Macros stand on multiples of 2.16 um, where the rows
# meet the M4 tracks, so that their pins are on track. The channel between
# partitions is the least one above PARTITION_CHANNEL that keeps the stack on
# that pitch, so it stays under twice the row halo.
export CORE_MARGIN = 2.16
export WEST_STRIP = 16.2
export PARTITION_CHANNEL = 3.7
export SPINE_WIDTH = 64
export PAIR_CHANNEL = 18
export PAIR_GAP = 4
export EAST_BAND = 60
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 3
# The macro placer covers every macro and its halo with a soft blockage,
# which global placement keeps clear. The platform's 10 um would close the
# pair channels and the spine's west edge, so the halo is the row halo.
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PRE_FLOORPLAN_TCL = flow/fhrx/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/fhrx/macros.tcl
export PDN_TCL = flow/fhrx/pdn.tcl

# Routing layers
# Signals up to M7. The supply straps continue on M8 and M9 to the bumps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/fhrx/guides.tcl
export PRE_IO_PLACEMENT_TCL = flow/fhrx/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl

# Scan
# Every register's clock runs through one of the test clock muxes, which
# name its domain, because cfg_clk comes from core_clk and the clock ports
# alone can't tell the two apart. The registers with a scheduled clock
# offset (tracker bitmap, bank arbiters and write registers) form segments
# of their own, one for each pattern, near the end of the last core_clk
# chain, and the four plain registers nearest to the last of them close the
# chain, so that no scan port meets a register with a scheduled clock.
export SCAN_CLOCK_ROOTS = u_clocks.u_core_clock_mux.* core_clk u_clocks.u_cfg_clock_mux.* cfg_clk
export SCAN_CHAINS = core_clk {32 33 34} cfg_clk {35}
export SCAN_OWN_SEGMENTS = u_tracker.g_slot*.row_q* u_xbar.g_bank* u_xbar.bank_*
export SCAN_PLAIN_TAIL = 4
# The cfg_clk divider stays a plain register. Its output is the divided
# clock, and it is clocked from the core_clk root, about 300 ps before the
# registers, so a scan link behind it was a hold path of -259 ps on a clock
# net that the repair leaves alone. In shift mode the cfg_clk mux takes
# scan_clk and the divider drives nothing that is tested.
export SCAN_KEEP_PLAIN = u_clocks.divider_q*
# The crossbar's lane entries and the tracker's bitmap rows sit behind clock
# gates, whose branches of the tree differ by up to 55 ps at FF. Their
# registers follow each other in the chains.
export SCAN_GROUP_BY_GATE = 1
