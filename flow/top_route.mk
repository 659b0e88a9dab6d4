# Layout flow of the top level after placement: clock tree, routing, final
# database and GDS, hand-off views and sign-off

.PHONY: top-cts top-grt top-route top-final top-views top-signoff top-route-picture top-route-report

TOP_ROUTE_CONFIG := flow/fhrx/config_route.mk
TOP_FINAL := $(TOP)/final
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(BANK_LIB) $(PARTITION_FAST_LIB)

TOP_ROUTE_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) WORK_HOME=$(TOP) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) SKIP_REPORT_METRICS=1 LAYOUT_CTS_ARGS="$(LAYOUT_TOP_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(LAYOUT_TOP_ROUTE_HOOK) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
  PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) PARTITION_GDS=$(PARTITION_GDS)

# Clock tree, then setup and hold repair against the built tree
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP)/cts.inputs: $(TOP_RESULTS)/3_place.odb $(PARTITION_FAST_LIB) FORCE
	@$(HASH_INPUTS) $@ $< $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
	  flow/fhrx/pre_cts.tcl flow/fhrx/post_cts.tcl flow/common/clock_slew_repair.tcl flow/fhrx/partition_clock.tcl flow/fhrx/pre_final_report.tcl flow/common/clock_rc.tcl flow/common/skew_schedule.tcl flow/skew_schedule.csv \
	  "CTS=$(LAYOUT_TOP_CTS_ARGS)" "DONT_USE=$(ROUTE_DONT_USE)" LAYOUT=$(LAYOUT_VERSION)

$(TOP_RESULTS)/4_cts.odb: $(TOP)/cts.inputs
	$(TOP_ROUTE_FLOW) do-cts

# Global route with repair on its parasitics
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ROUTE_FLOW) do-5_1_grt

# Detailed route, repair on extracted wires and filler cells
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP)/route.inputs: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(HASH_INPUTS) $@ $< $(LAYOUT_TOP_ROUTE_HOOK) $(LAYOUT_ROUTE_HOOK) \
	  flow/fhrx/sram_clock_eco.tcl flow/fhrx/port_buffers.tcl flow/fhrx/case_net_repair.tcl flow/common/skew_schedule.tcl flow/skew_schedule.csv $(TOP_SDC) LAYOUT=$(LAYOUT_VERSION)

$(TOP_RESULTS)/5_route.odb: $(TOP)/route.inputs
	$(TOP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and GDS with the partitions' layout merged in. Between
# the flow's fill step and its final report, an ECO on the routed database
# speeds up the hold buffers on the sym_* input paths that flat timing finds
# short (flow/fhrx/input_hold_eco.tcl); it changes masters only, not wires.
top-final: $(TOP_FINAL)/fhrx.def $(TOP_FINAL)/fhrx.gds

INPUT_HOLD_ECO_ENDPOINTS := u_sym.*/D
INPUT_HOLD_ECO_SETUP_TARGET := 60
INPUT_HOLD_ECO_HOLD_FLOOR := 25

$(TOP)/final.inputs: $(TOP_RESULTS)/5_route.odb FORCE
	@$(HASH_INPUTS) $@ $< $(PARTITION_GDS) flow/fhrx/input_hold_eco.tcl constraints/fhrx_func.sdc $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
	  "ECO=$(INPUT_HOLD_ECO_ENDPOINTS) $(INPUT_HOLD_ECO_SETUP_TARGET) $(INPUT_HOLD_ECO_HOLD_FLOOR)" LAYOUT=$(LAYOUT_VERSION)

$(TOP_FINAL)/fhrx.def $(TOP_FINAL)/fhrx.gds &: $(TOP)/final.inputs
	$(TOP_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc
	SLOW_LIBS="$(SLOW_LIBS) $(BANK_LIB) $(PARTITION_LIB)" FAST_LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) \
	  DATABASE=$(TOP_RESULTS)/6_1_fill.odb SPEF_FILE=$(TOP)/input_hold_eco.spef SDC_FILE=constraints/fhrx_func.sdc \
	  ENDPOINTS="$(INPUT_HOLD_ECO_ENDPOINTS)" SETUP_TARGET=$(INPUT_HOLD_ECO_SETUP_TARGET) \
	  HOLD_FLOOR=$(INPUT_HOLD_ECO_HOLD_FLOOR) LOG_FILE=$(TOP)/input_hold_eco.txt \
	  $(LAYOUT_EXE) -no_init -exit -threads $(TOP_THREADS) flow/fhrx/input_hold_eco.tcl >$(TOP)/input_hold_eco.log 2>&1 \
	  || { tail -20 $(TOP)/input_hold_eco.log; exit 1; }
	tail -n 1 $(TOP)/input_hold_eco.txt
	$(TOP_ROUTE_FLOW) do-6_final.sdc do-6_report elapsed do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/fhrx.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/fhrx.gds

# Hand-off views of the routed top: netlist, extracted parasitics, LEF and a
# timing view for each corner, each written in a session of its own
TOP_CORNER_LIBS_slow = $(SLOW_LIBS) $(BANK_LIB) $(PARTITION_LIB)
TOP_CORNER_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_LIBS)) $(BANK_LIB) $(PORT_FINAL)/fhrx_port_typical.lib
TOP_CORNER_LIBS_fast = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(BANK_LIB) $(PARTITION_FAST_LIB)

top-views: $(TOP_FINAL)/fhrx.lef $(foreach corner,slow typical fast,$(TOP_FINAL)/fhrx_$(corner).lib) $(TOP_FINAL)/fhrx.v

$(TOP_FINAL)/fhrx.v $(TOP_FINAL)/fhrx.spef &: $(TOP_FINAL)/fhrx.def
	DATABASE=$(TOP_RESULTS)/6_final.odb NETLIST_FILE=$(TOP_FINAL)/fhrx.v \
	  $(LAYOUT_EXE) -no_init -exit flow/common/write_netlist.tcl >$(TOP)/netlist.log 2>&1
	DATABASE=$(TOP_RESULTS)/6_final.odb RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules SPEF_FILE=$(TOP_FINAL)/fhrx.spef \
	  $(LAYOUT_EXE) -no_init -exit -threads $(TOP_THREADS) flow/common/write_spef.tcl >$(TOP)/spef.log 2>&1

$(TOP_FINAL)/fhrx.lef: $(TOP_FINAL)/fhrx_slow.lib

$(TOP_FINAL)/fhrx_%.lib: $(TOP_FINAL)/fhrx.spef flow/common/write_abstract.tcl $(TOP_SDC)
	FLOW_LIBS="$(TOP_CORNER_LIBS_$*)" PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$(TOP_RESULTS)/6_final.odb \
	  SPEF_FILE=$< SDC_FILE=constraints/fhrx_func.sdc LIB_FILE=$@ \
	  $(if $(filter slow,$*),LEF_FILE=$(TOP_FINAL)/fhrx.lef) \
	  $(LAYOUT_EXE) -no_init -exit -threads $(TOP_THREADS) flow/common/write_abstract.tcl >$(TOP)/view_$*.log 2>&1 \
	  || { tail -20 $(TOP)/view_$*.log; exit 1; }

# Whole sign-off of the top. It takes most of the machine, so only one runs
# at a time.
top-signoff: top-final
	signoff run signoff/fhrx.toml -j 8 --out $(BUILD)/signoff/fhrx

# A picture of the routed top, about 560 pixels across, under 300 kB
top-route-picture: $(TOP_FINAL)/fhrx.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=runs/fhrx_route.png \
	  IMAGE_RESOLUTION=$$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { printf "%.3f", ($$7 - $$3) / unit / 560 }' $<) \
	  LEF_FILES="$(CELL_LEFS) $(BANK_LEF) $(PARTITION_LEF)" \
	  openroad -no_init -exit flow/common/picture.tcl

# Size, Vt mix, hold buffers, clock arrival and slack on extracted wires

top-route-report: $(TOP_FINAL)/fhrx.def
	@for mode in func shift; do \
	  echo "$$mode mode"; \
	  SLOW_LIBS="$(SLOW_LIBS) $(BANK_LIB) $(PARTITION_LIB)" FAST_LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) \
	    DATABASE=$(TOP_RESULTS)/6_final.odb PARASITICS=extract SPEF_FILE=$(TOP)/route_report.spef \
	    RC_FILE=flow/common/clock_rc.tcl SDC_FILE=constraints/fhrx_$$mode.sdc \
	    $(LAYOUT_EXE) -no_init -exit -threads $(TOP_THREADS) flow/common/report_route.tcl 2>&1 | \
	    grep -v -e '^read' -e '^generated-by' -e '^\[INFO' -e '^\[WARNING STA-1122'; \
	done | tee $(TOP)/route_report.txt
