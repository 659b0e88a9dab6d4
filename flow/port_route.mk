# Layout flow of the port partition after placement: clock tree, routing,
# final database and GDS, and sign-off

.PHONY: port-cts port-grt port-route port-final port-views port-signoff port-route-picture port-route-report

include tools/route.mk

PORT_ROUTE_CONFIG := flow/fhrx_port/config_route.mk
PORT_FINAL := $(PORT)/final

# The same flow scripts as for placement, on the later stages' configuration
PORT_ROUTE_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PORT_ROUTE_CONFIG) WORK_HOME=$(PORT) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) SKIP_REPORT_METRICS=1 LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(LAYOUT_ROUTE_HOOK)

# Clock tree, then setup and hold repair against the built tree
port-cts: $(PORT_RESULTS)/4_cts.odb

$(PORT)/cts.inputs: $(PORT_RESULTS)/3_place.odb FORCE
	@$(HASH_INPUTS) $@ $< $(PORT_SDC) $(PORT_CONFIG) $(PORT_ROUTE_CONFIG) \
	  flow/fhrx_port/post_cts.tcl flow/common/clock_rc.tcl flow/common/skew_schedule.tcl flow/skew_schedule.csv \
	  "CTS=$(LAYOUT_CTS_ARGS)" LAYOUT=$(LAYOUT_VERSION)

$(PORT_RESULTS)/4_cts.odb: $(PORT)/cts.inputs
	$(PORT_ROUTE_FLOW) do-cts

# Global route with repair on its parasitics
port-grt: $(PORT_RESULTS)/5_1_grt.odb

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb
	$(PORT_ROUTE_FLOW) do-5_1_grt

# Detailed route, repair on extracted wires and filler cells
port-route: $(PORT_RESULTS)/5_route.odb

$(PORT)/route.inputs: $(PORT_RESULTS)/5_1_grt.odb FORCE
	@$(HASH_INPUTS) $@ $< $(LAYOUT_ROUTE_HOOK) LAYOUT=$(LAYOUT_VERSION)

$(PORT_RESULTS)/5_route.odb: $(PORT)/route.inputs
	$(PORT_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and GDS, copied where the sign-off settings look
port-final: $(PORT_FINAL)/fhrx_port.def $(PORT_FINAL)/fhrx_port.gds

$(PORT_FINAL)/fhrx_port.def $(PORT_FINAL)/fhrx_port.gds &: $(PORT_RESULTS)/5_route.odb
	$(PORT_ROUTE_FLOW) do-finish do-gds
	mkdir -p $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.def $(PORT_FINAL)/fhrx_port.def
	cp $(PORT_RESULTS)/6_final.gds $(PORT_FINAL)/fhrx_port.gds

# Hand-off views of the routed partition: netlist, extracted parasitics,
# LEF and a timing view for each corner, each written in a session of its own
PORT_VIEWS := $(PORT_FINAL)/fhrx_port.lef $(foreach corner,slow typical fast,$(PORT_FINAL)/fhrx_port_$(corner).lib)

port-views: $(PORT_VIEWS) $(PORT_FINAL)/fhrx_port.v

$(PORT_FINAL)/fhrx_port.v $(PORT_FINAL)/fhrx_port.spef &: $(PORT_FINAL)/fhrx_port.def
	DATABASE=$(PORT_RESULTS)/6_final.odb NETLIST_FILE=$(PORT_FINAL)/fhrx_port.v \
	  $(LAYOUT_EXE) -no_init -exit flow/common/write_netlist.tcl >$(PORT)/netlist.log 2>&1
	DATABASE=$(PORT_RESULTS)/6_final.odb RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules SPEF_FILE=$(PORT_FINAL)/fhrx_port.spef \
	  $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/common/write_spef.tcl >$(PORT)/spef.log 2>&1

$(PORT_FINAL)/fhrx_port.lef: $(PORT_FINAL)/fhrx_port_slow.lib

$(PORT_FINAL)/fhrx_port_%.lib: $(PORT_FINAL)/fhrx_port.spef flow/common/write_abstract.tcl $(PORT_SDC)
	FLOW_LIBS="$(PORT_CORNER_LIBS_$*)" PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$(PORT_RESULTS)/6_final.odb \
	  SPEF_FILE=$< SDC_FILE=constraints/fhrx_port_func.sdc LIB_FILE=$@ \
	  $(if $(filter slow,$*),LEF_FILE=$(PORT_FINAL)/fhrx_port.lef) \
	  $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/common/write_abstract.tcl >$(PORT)/view_$*.log 2>&1 \
	  || { tail -20 $(PORT)/view_$*.log; exit 1; }

# The whole sign-off of the routed partition. It takes most of the machine,
# so only one runs at a time.
port-signoff: port-final
	signoff run signoff/fhrx_port.toml -j 8 --out $(BUILD)/signoff/fhrx_port

# A picture of the routed partition, about 450 pixels across, which stays
# under 300 kB with the wires drawn
port-route-picture: $(PORT_FINAL)/fhrx_port.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS)" DEF_FILE=$< IMAGE_FILE=runs/fhrx_port_route.png \
	  IMAGE_RESOLUTION=$$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { printf "%.3f", ($$7 - $$3) / unit / 450 }' $<) \
	  openroad -no_init -exit flow/common/picture.tcl

# Size, Vt mix, hold buffers, clock arrival and slack of the routed
# partition at both corners, on extracted wires, in each mode
PORT_FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

port-route-report: $(PORT_FINAL)/fhrx_port.def
	@for mode in func shift; do \
	  echo "$$mode mode"; \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(PORT_FAST_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) \
	    DATABASE=$(PORT_RESULTS)/6_final.odb PARASITICS=extract SPEF_FILE=$(PORT)/route_report.spef \
	    RC_FILE=flow/common/clock_rc.tcl SDC_FILE=constraints/fhrx_port_$$mode.sdc \
	    $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/common/report_route.tcl 2>&1 | \
	    grep -v -e '^read' -e '^generated-by' -e '^\[INFO' -e '^\[WARNING STA-1122'; \
	done | tee $(PORT)/route_report.txt
