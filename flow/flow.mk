# Layout flow of the port partition, through placement

include flow/common/asap7.mk

FORCE:
.PHONY: FORCE port-synth port-floorplan port-place port-abstract port-check port-check-cases port-report port-picture

PORT := build/fhrx_port
PORT_RESULTS := $(PORT)/results/asap7/fhrx_port/base
PORT_CONFIG := flow/fhrx_port/config.mk
PORT_SDC := constraints/fhrx_port_func.sdc constraints/fhrx_port_shift.sdc constraints/fhrx_port_electrical.sdc \
  flow/fhrx_port/flow_func.sdc flow/fhrx_port/flow_shift.sdc flow/common/repair_limits.sdc
PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fhrx_port.json"))["files"]))')
PORT_DEF := $(PORT)/fhrx_port_placed.def
PORT_LEF := $(PORT)/fhrx_port.lef

# The OpenROAD flow scripts on our configuration, pinned to our thread count
# The flow's steps run one after another, also under a parallel make.
PORT_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) SKIP_REPORT_METRICS=1

# A stage reruns when the content of its inputs changes. Each .inputs file
# lists their hashes and is rewritten only when one of them differs.
HASH_INPUTS := flow/common/inputs_hash.sh

# Synthesis
port-synth: $(PORT)/synth/fhrx_port.v

$(PORT)/synth.inputs: FORCE
	@$(HASH_INPUTS) $@ $(PORT_RTL) $(PORT_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk \
	  EFFORT=$(SYNTHESIS_EFFORT) SYNTHESIS=$(SYNTHESIS_VERSION)

$(PORT)/synth/fhrx_port.v: $(PORT)/synth.inputs
	$(call synthesize,fhrx_port,$(PORT_RTL),constraints/fhrx_port_func.sdc,core_rst_n rx_rst_n,$@,$(PORT)/synth)

# Floorplan: rows, scan swap, taps and power grid
port-floorplan: $(PORT_RESULTS)/2_floorplan.odb

$(PORT)/floorplan.inputs: $(PORT)/synth/fhrx_port.v FORCE
	@$(HASH_INPUTS) $@ $< $(PORT_SDC) $(PORT_CONFIG) flow/common/asap7.mk \
	  flow/fhrx_port/pre_floorplan.tcl flow/common/dont_use.tcl flow/common/floorplan_size.tcl \
	  flow/common/scan.tcl flow/common/scan_swap.tcl flow/fhrx_port/pdn.tcl LAYOUT=$(LAYOUT_VERSION)

$(PORT_RESULTS)/2_floorplan.odb: $(PORT)/floorplan.inputs
	mkdir -p $(PORT_RESULTS)
	cp $(PORT)/synth/fhrx_port.v $(PORT_RESULTS)/1_2_yosys.v
	cp flow/fhrx_port/flow_func.sdc $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_FLOW) do-1_synth do-floorplan

# Placement: first global placement, scan stitch, pins, timing-driven global
# placement, repair and detailed placement
port-place: $(PORT_DEF) port-check

$(PORT)/place.inputs: $(PORT_RESULTS)/2_floorplan.odb FORCE
	@$(HASH_INPUTS) $@ $< $(PORT_RESULTS)/2_floorplan.sdc $(PORT_CONFIG) \
	  flow/common/scan.tcl flow/common/scan_stitch.tcl flow/fhrx_port/pins.tcl LAYOUT=$(LAYOUT_VERSION)

$(PORT_RESULTS)/3_place.odb: $(PORT)/place.inputs
	$(PORT_FLOW) do-place

$(PORT_DEF): $(PORT_RESULTS)/3_place.odb
	$(PORT_FLOW) 3_place.odb.def
	cp $(PORT_RESULTS)/3_place.odb.def $@

# Abstract of the placed partition: the LEF and a timing view at each
# corner, each written in a session of its own, from the functional
# constraints. CI's early run of the top reads them before anything is
# routed.
PORT_CORNER_LIBS_slow := $(SLOW_LIBS)
PORT_CORNER_LIBS_typical := $(subst _SS_,_TT_,$(SLOW_LIBS))
PORT_CORNER_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_LIBS))

port-abstract: $(PORT_LEF) $(foreach corner,slow typical fast,$(PORT)/fhrx_port_$(corner).lib)

$(PORT_LEF): $(PORT)/fhrx_port_slow.lib

$(PORT)/fhrx_port_%.lib: $(PORT_RESULTS)/3_place.odb flow/common/write_abstract.tcl $(PORT_SDC)
	@FLOW_LIBS="$(PORT_CORNER_LIBS_$*)" PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC_FILE=constraints/fhrx_port_func.sdc \
	  LIB_FILE=$@ $(if $(filter slow,$*),LEF_FILE=$(PORT_LEF)) \
	  $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS) flow/common/write_abstract.tcl >$(PORT)/abstract_$*.log 2>&1 \
	  || { tail -20 $(PORT)/abstract_$*.log; exit 1; }
	@echo "abstract of fhrx_port at the $* corner in $@"

# Checks of the placed partition, in both modes
# The outline is the specification's (twice as wide as tall), and the layer
# limits come from its limits file. The core is sized for 51% at placement,
# so that routing ends near the specification's 58%, which make
# area-fhrx_port checks on the final layout.
PORT_CHECK = FLOW_CONFIG=$(PORT_CONFIG) FLOW_LIBS="$(SLOW_LIBS)" DATABASE=$(PORT_RESULTS)/3_place.odb \
  LIMITS=signoff/fhrx_port.limits.toml TARGET_UTILIZATION=51 TARGET_ASPECT_RATIO=0.5 \
  $(LAYOUT_EXE) -no_init -exit

port-check: $(PORT_RESULTS)/3_place.odb
	@for mode in func shift; do \
	  SDC_FILE=constraints/fhrx_port_$$mode.sdc $(PORT_CHECK) flow/check_flow.tcl >$(PORT)/check_flow_$$mode.log 2>&1; \
	  status=$$?; grep -h -e '^FAIL' -e '^Flow check' $(PORT)/check_flow_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@$(PORT_CHECK) flow/check_floorplan.tcl >$(PORT)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h -e '^FAIL' -e '^Chain' -e '^Floorplan check' $(PORT)/check_floorplan.log; \
	  [ $$status -eq 0 ]
	@$(MAKE) --no-print-directory port-check-cases

# The floorplan check must fail on each damaged copy in tests/cases, with the
# message that the case names on its line "# Expected:"
port-check-cases: $(PORT_RESULTS)/3_place.odb
	@for case in tests/cases/fhrx_port_*.tcl; do \
	  log=$(PORT)/$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if CHECK_CASE=$$case $(PORT_CHECK) flow/check_floorplan.tcl >$$log 2>&1; then \
	    echo "FAIL: the floorplan check passed $$case"; exit 1; \
	  elif ! grep -qF "$$expected" $$log; then \
	    echo "FAIL: the floorplan check failed $$case without '$$expected'"; exit 1; \
	  else \
	    echo "Rejected as expected: $$case"; \
	  fi; \
	done

port-report: $(PORT_RESULTS)/3_place.odb
	@for mode in func shift; do \
	  echo "$$mode mode"; \
	  FLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC_FILE=constraints/fhrx_port_$$mode.sdc \
	    $(LAYOUT_EXE) -no_init -exit flow/common/report_place.tcl 2>&1 | grep -v -e '^read' -e '^generated-by' -e '^\[INFO'; \
	done | tee $(PORT)/place_report.txt

# A picture of about 500 pixels across, drawn by the open tools, which stays
# under 300 kB
port-picture: $(PORT_DEF)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS)" DEF_FILE=$(PORT_DEF) IMAGE_FILE=runs/fhrx_port_place.png \
	  IMAGE_RESOLUTION=$$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { printf "%.3f", ($$7 - $$3) / unit / 500 }' $(PORT_DEF)) \
	  openroad -no_init -exit flow/common/picture.tcl

# Clock tree to GDS and sign-off
include flow/port_route.mk
