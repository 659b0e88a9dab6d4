# Layout flow of the top level, through placement

.PHONY: top-synth top-standin top-floorplan top-place top-check top-check-cases top-report top-picture

TOP := build/fhrx
TOP_RESULTS := $(TOP)/results/asap7/fhrx/base
TOP_CONFIG := flow/fhrx/config.mk
TOP_SDC := constraints/fhrx_func.sdc constraints/fhrx_shift.sdc constraints/fhrx_electrical.sdc \
  flow/fhrx/flow_func.sdc flow/fhrx/flow_shift.sdc flow/common/repair_limits.sdc
TOP_DEF := $(TOP)/fhrx_placed.def
# Layout steps give the same result again only at the same thread count:
# synthesis runs on 8 threads, placement, the clock tree and routing on 12.
TOP_SYNTH_THREADS := 8
TOP_THREADS := 12

# The partition is hardened apart, so the top reads only its declaration
TOP_RTL := $(filter-out rtl/port_%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fhrx.json"))["files"]))'))
BANK_LEF := $(ASAP7_DIR)/lef/fakeram7_2048x39.lef
BANK_LIB := $(ASAP7_LIBS)/fakeram7_2048x39.lib

# Partition views
# The top is laid out against the routed partition's LEF and its timing
# view at each corner, so the partition is routed first. The stand-in has
# the planned outline, pin sides and port budgets. It comes with synthesis,
# which needs no placed partition, and can still be given by hand, as in
# PARTITION_LEF=$(TOP)/standin/fhrx_port.lef PARTITION_LIB=$(TOP)/standin/fhrx_port.lib
STANDIN := $(TOP)/standin
PARTITION_LEF ?= $(PORT_FINAL)/fhrx_port.lef
PARTITION_LIB ?= $(PORT_FINAL)/fhrx_port_slow.lib
PARTITION_FAST_LIB ?= $(PORT_FINAL)/fhrx_port_fast.lib
PARTITION_GDS ?= $(PORT_FINAL)/fhrx_port.gds

# The flow's steps run one after another, also under a parallel make.
TOP_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) SKIP_REPORT_METRICS=1 \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB)

# Synthesis, with the partitions as black boxes and the banks from their
# Liberty. The stand-in abstract comes along, so that the netlist can be read
# before the partition has one of its own.
top-synth: $(TOP)/synth/fhrx.v $(STANDIN)/fhrx_port.lef

$(TOP)/synth.inputs: FORCE
	@$(HASH_INPUTS) $@ $(TOP_RTL) $(TOP_SDC) $(BANK_LIB) tools/synth.tcl tools/tools.mk flow/common/asap7.mk \
	  EFFORT=$(SYNTHESIS_EFFORT)

$(TOP)/synth/fhrx.v: export SYNTH_BLACKBOXES := fhrx_port
$(TOP)/synth/fhrx.v: SLOW_LIBS += $(BANK_LIB)
$(TOP)/synth/fhrx.v: FLOW_THREADS := $(TOP_SYNTH_THREADS)
$(TOP)/synth/fhrx.v: $(TOP)/synth.inputs
	$(call synthesize,fhrx,$(TOP_RTL),constraints/fhrx_func.sdc,core_rst_n cfg_rst_n,$@,$(TOP)/synth)

# Stand-in partition abstract
top-standin: $(STANDIN)/fhrx_port.lef

$(STANDIN)/fhrx_port.lef $(STANDIN)/fhrx_port.lib &: flow/fhrx/partition_standin.tcl rtl/fhrx_pkg.sv rtl/fhrx_port.sv
	mkdir -p $(STANDIN)
	PARTITION_PACKAGE=rtl/fhrx_pkg.sv PARTITION_RTL=rtl/fhrx_port.sv PARTITION_LEF=$(STANDIN)/fhrx_port.lef \
	  PARTITION_LIB=$(STANDIN)/fhrx_port.lib yosys -q -c flow/fhrx/partition_standin.tcl

# Floorplan: outline from the partition stack, macros, taps, scan swap and
# power grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP)/floorplan.inputs: $(TOP)/synth/fhrx.v $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	@$(HASH_INPUTS) $@ $(TOP)/synth/fhrx.v $(PARTITION_LEF) $(PARTITION_LIB) $(TOP_SDC) $(TOP_CONFIG) \
	  flow/common/asap7.mk flow/common/dont_use.tcl flow/common/scan.tcl flow/common/scan_swap.tcl \
	  flow/fhrx/floorplan.tcl flow/fhrx/macros.tcl flow/fhrx/pdn.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/fhrx.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/fhrx_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

# Placement: first global placement, scan stitch, pins, timing-driven global
# placement, repair and detailed placement
top-place: $(TOP_DEF) top-check

$(TOP)/place.inputs: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(HASH_INPUTS) $@ $< $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
	  flow/common/scan.tcl flow/common/scan_stitch.tcl flow/fhrx/guides.tcl flow/fhrx/pins.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP)/place.inputs
	$(TOP_FLOW) do-place

$(TOP_DEF): $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $@

# Checks of the placed top
TOP_CHECK = FLOW_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_RESULTS)/3_place.odb \
  FLOW_LIBS="$(SLOW_LIBS) $(BANK_LIB) $(PARTITION_LIB)"
TOP_LAYOUT = $(LAYOUT_EXE) -no_init -exit

top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK) SDC_FILE=constraints/fhrx_func.sdc $(TOP_LAYOUT) flow/check_flow.tcl
	$(TOP_CHECK) SDC_FILE=constraints/fhrx_shift.sdc $(TOP_LAYOUT) flow/check_flow.tcl
	$(TOP_CHECK) $(TOP_LAYOUT) flow/fhrx/check_floorplan.tcl >$(TOP)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h -e '^FAIL' -e '^Chain' -e '^Top floorplan check' $(TOP)/check_floorplan.log; \
	  [ $$status -eq 0 ]
	$(MAKE) --no-print-directory top-check-cases

# The floorplan check must fail on each damaged copy in tests/cases
top-check-cases: $(TOP_RESULTS)/3_place.odb
	@for case in tests/cases/fhrx_top_*.tcl; do \
	  if CHECK_CASE=$$case $(TOP_CHECK) $(TOP_LAYOUT) flow/fhrx/check_floorplan.tcl >$(TOP)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "FAIL: the floorplan check passed $$case"; exit 1; \
	  else \
	    echo "pass: the floorplan check rejects $$case"; \
	  fi; \
	done
	@for case in tests/cases/fhrx_top_*.sdc; do \
	  log=$(TOP)/$$(basename $$case .sdc).log; \
	  if $(TOP_CHECK) SDC_FILE=$$case $(TOP_LAYOUT) flow/check_flow.tcl >$$log 2>&1; then \
	    echo "FAIL: the flow check passed $$case"; exit 1; \
	  elif ! grep -q "unconstrained endpoints, drain_valid among them" $$log; then \
	    echo "FAIL: the flow check failed $$case for another reason, see $$log"; exit 1; \
	  else \
	    echo "pass: the flow check rejects $$case"; \
	  fi; \
	done

# Size, slack by clock at the slow corner, and congestion of a trial route
top-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK) SDC_FILE=constraints/fhrx_func.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  $(TOP_LAYOUT) flow/common/report_place.tcl | tee $(TOP)/place_report.txt
	$(TOP_CHECK) CONGESTION_REPORT=$(TOP)/congestion.rpt \
	  $(TOP_LAYOUT) -threads $(TOP_THREADS) flow/fhrx/report_congestion.tcl | tee $(TOP)/congestion.txt

# A picture of about 700 pixels across, under 300 kB
top-picture: $(TOP_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_DEF) IMAGE_FILE=runs/fhrx_place.png \
	  IMAGE_RESOLUTION=$$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { printf "%.3f", ($$7 - $$3) / unit / 700 }' $(TOP_DEF)) \
	  LEF_FILES="$(CELL_LEFS) $(BANK_LEF) $(PARTITION_LEF)" \
	  openroad -no_init -exit flow/common/picture.tcl

# Clock tree to GDS and sign-off
include flow/top_route.mk
