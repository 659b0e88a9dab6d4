# Hand-off views of both levels for chip integration, and a check of their timing models

.PHONY: handoff handoff-models handoff-models-cases handoff-models-flat handoff-models-flat-cases

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := fhrx_port fhrx
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS := 4
HANDOFF_BUDGET_SCRIPT := /opt/signoff/sdc.tcl

# Each level's signed-off database and final views. These are only read:
# handoff never remakes them, and stops if one is missing.
HANDOFF_RESULTS_fhrx_port = $(PORT_RESULTS)
HANDOFF_RESULTS_fhrx = $(TOP_RESULTS)
HANDOFF_FINAL_fhrx_port = $(PORT_FINAL)
HANDOFF_FINAL_fhrx = $(TOP_FINAL)
# The views are written from the parasitics that sign-off extracted. The
# layout tool's own extraction, from the same rules, gave the top's nets
# about 13% more capacitance, and the top's models written from it missed
# flat timing by up to 11 ps on input setup. The kit has one set of rules,
# so sign-off's SS parasitics serve every corner.
HANDOFF_PARASITICS_fhrx_port = $(BUILD)/signoff/fhrx_port/parasitics/SS.spef
HANDOFF_PARASITICS_fhrx = $(BUILD)/signoff/fhrx/parasitics/SS.spef

# Libraries for each corner. The top links the partition's hand-off models.
HANDOFF_LIBS_fhrx_port = $(PORT_CORNER_LIBS_$(1))
HANDOFF_LIBS_fhrx = $(filter-out $(PORT_FINAL)/fhrx_port_%.lib,$(TOP_CORNER_LIBS_$(1))) $(HANDOFF)/fhrx_port/fhrx_port_$(1).lib
HANDOFF_MODEL_PREREQUISITES_fhrx = $(HANDOFF)/fhrx_port/fhrx_port_%.lib
# The kit has no layout for the SRAM bank, only its LEF and Liberty, so its
# cell stays empty in the top's GDS and the memory's layout is merged at
# integration.
HANDOFF_EMPTY_CELLS_fhrx := fakeram7_2048x39

HANDOFF_INPUTS = $(HANDOFF_RESULTS_$(1))/6_final.odb $(addprefix $(HANDOFF_FINAL_$(1))/$(1),.gds .def .lef .v) \
  $(HANDOFF_PARASITICS_$(1)) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_electrical.sdc

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v .spef _func.sdc _shift.sdc _scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.txt)
	@for level in $(HANDOFF_LEVELS); do sed -n '/^file /,$$p' $(HANDOFF)/$$level/manifest.txt | sed "s|^|$$level  |"; done

define handoff_level
$(HANDOFF)/$(1)/handoff.inputs: FORCE
	@$(HASH_INPUTS) $$@ $(call HANDOFF_INPUTS,$(1)) LAYOUT=$(LAYOUT_VERSION)

# Merged GDS, with a drawn cell for every master that the DEF places
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/handoff.inputs flow/handoff/gds_check.py
	klayout -b -r flow/handoff/gds_check.py -rd gds=$(HANDOFF_FINAL_$(1))/$(1).gds \
	  -rd def_file=$(HANDOFF_FINAL_$(1))/$(1).def -rd top=$(1) -rd allowed_empty="$(HANDOFF_EMPTY_CELLS_$(1))" >$(HANDOFF)/$(1)/gds_check.log 2>&1 \
	  || { cat $(HANDOFF)/$(1)/gds_check.log; exit 1; }
	@grep -h -e '^note' -e 'references' $(HANDOFF)/$(1)/gds_check.log
	cp $(HANDOFF_FINAL_$(1))/$(1).gds $$@

# LEF and the netlist without physical cells, as the flow wrote them
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v &: $(HANDOFF)/$(1)/handoff.inputs
	cp $(addprefix $(HANDOFF_FINAL_$(1))/$(1),.lef .v) $(HANDOFF)/$(1)/

# Timing models, one corner a session
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1).spef flow/common/write_abstract.tcl $(HANDOFF_MODEL_PREREQUISITES_$(1))
	FLOW_LIBS="$$(call HANDOFF_LIBS_$(1),$$*)" PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb \
	  SPEF_FILE=$$< SDC_FILE=constraints/$(1)_func.sdc LIB_FILE=$$@ \
	  $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/common/write_abstract.tcl >$(HANDOFF)/$(1)/view_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/view_$$*.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/$(1)/handoff.inputs flow/handoff/write_physical_netlist.tcl
	DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb NETLIST_FILE=$$@ \
	  $(LAYOUT_EXE) -no_init -exit flow/handoff/write_physical_netlist.tcl >$(HANDOFF)/$(1)/physical_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/physical_netlist.log; exit 1; }

# Parasitics of the one RC corner that the kit's rules describe
$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/handoff.inputs
	cp $(HANDOFF_PARASITICS_$(1)) $$@

# Constraints of each mode in one file
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).spef flow/handoff/flatten_sdc.tcl
	LIBERTY_FILES="$(call HANDOFF_LIBS_$(1),slow)" CORNER=slow DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb \
	  SPEF_FILE=$$< SDC_FILE=constraints/$(1)_$$*.sdc BUDGET_SCRIPT=$(HANDOFF_BUDGET_SCRIPT) OUTPUT_FILE=$$@ \
	  $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/flatten_sdc.tcl >$(HANDOFF)/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/sdc_$$*.log; exit 1; }

# Scan chains traced on the routed database
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF)/$(1)/handoff.inputs flow/handoff/scan_chains.tcl flow/common/scan.tcl
	DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb CHAIN_FILE=$$@ PARTITION_CHAINS=$(HANDOFF_PARTITION_CHAINS_$(1)) \
	  SCAN_CLOCK_ROOTS="$(HANDOFF_CLOCK_ROOTS_$(1))" \
	  $(LAYOUT_EXE) -no_init -exit flow/handoff/scan_chains.tcl >$(HANDOFF)/$(1)/scan_chains.log 2>&1 \
	  || { grep -h FAIL $(HANDOFF)/$(1)/scan_chains.log; tail -5 $(HANDOFF)/$(1)/scan_chains.log; exit 1; }
	@tail -n 1 $(HANDOFF)/$(1)/scan_chains.log

$(HANDOFF)/$(1)/manifest.txt: $(call HANDOFF_VIEWS,$(1)) flow/handoff/manifest.sh
	flow/handoff/manifest.sh $(HANDOFF)/$(1) $(1)
endef

# The top's chains run through the partitions', so the top's chain file
# counts each pass by the partition's own file.
HANDOFF_PARTITION_CHAINS_fhrx = $(HANDOFF)/fhrx_port/fhrx_port_scan_chains.txt

# The clock walk stops at the test clock muxes, as in the layout's stitch
HANDOFF_CLOCK_ROOTS_fhrx := $(shell sed -n 's/^export SCAN_CLOCK_ROOTS = //p' $(TOP_CONFIG))
$(HANDOFF)/fhrx/fhrx_scan_chains.txt: $(HANDOFF)/fhrx_port/fhrx_port_scan_chains.txt

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Timing models against static timing of the level's own netlist and
# parasitics, at each corner: clock to output at a few outputs, and setup
# and hold at a few inputs, all in ps. A figure passes within 5 ps or 5%,
# whichever is larger, which covers the table interpolation at the probe's
# slew and load and stays below the 10 ps hold uncertainty of every clock.
HANDOFF_CLOCKS_fhrx_port := core_clk 1000 rx_clk 6400
HANDOFF_INPUTS_fhrx_port := core_clk cfg_req core_clk re_credit[0] core_clk sym_tick core_clk re_grid_ready rx_clk mac_tvalid
HANDOFF_OUTPUTS_fhrx_port := core_clk re_valid core_clk cfg_ack core_clk re_data[0] core_clk ev_valid
HANDOFF_CLOCKS_fhrx := core_clk 1000 rx_clk0 6400
HANDOFF_INPUTS_fhrx := core_clk sym_valid core_clk drain_req_valid core_clk drain_req_tag[0] rx_clk0 mac0_tvalid
HANDOFF_OUTPUTS_fhrx := core_clk drain_valid core_clk drain_data[0] core_clk drain_last core_clk drain_req_ready

# $(call handoff_model_session,LEVEL,CORNER,SIDE,MODEL_LIB,RESULT) times one side at one corner
define handoff_model_session
SIDE=$(3) LEVEL=$(1) LIBERTY_FILES="$(call HANDOFF_LIBS_$(1),$(2))" MODEL_LIB=$(4) \
  NETLIST_FILE=$(HANDOFF)/$(1)/$(1).v SPEF_FILE=$(HANDOFF)/$(1)/$(1).spef SDC_FILE=constraints/$(1)_func.sdc \
  ELECTRICAL_SDC=constraints/$(1)_electrical.sdc WRAPPER_FILE=$(HANDOFF)/$(1)/model_wrapper.v \
  CLOCKS="$(HANDOFF_CLOCKS_$(1))" INPUTS="$(HANDOFF_INPUTS_$(1))" OUTPUTS="$(HANDOFF_OUTPUTS_$(1))" RESULT_FILE=$(5) \
  $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/model_timing.tcl >$(5).log 2>&1
endef

# $(call handoff_model_corner,LEVEL,CORNER) times both sides and adds their comparison to the level's report
define handoff_model_corner
netlist=$(HANDOFF)/$(1)/timing_netlist_$(2).txt; model=$(HANDOFF)/$(1)/timing_model_$(2).txt; \
rm -f $$netlist $$model; \
$(call handoff_model_session,$(1),$(2),netlist,,$$netlist) || { echo "FAIL: $(1) $(2) netlist timing, see $$netlist.log"; status=1; }; \
$(call handoff_model_session,$(1),$(2),model,$(HANDOFF)/$(1)/$(1)_$(2).lib,$$model) || { echo "FAIL: $(1) $(2) model timing, see $$model.log"; status=1; }; \
if [ -s $$netlist ] && [ -s $$model ]; then \
  tclsh flow/handoff/model_compare.tcl $$netlist $$model $(2) $(HANDOFF)/$(1)/model_check.txt || status=1; \
else \
  echo "FAIL: $(1) $(2) has no figures to compare"; status=1; \
fi;
endef

handoff-models: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.txt)
	@test -n "$(LAYOUT_EXE)" || { echo "FAIL: no layout tool"; exit 1; }
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  printf '%-7s %-16s %-10s %-16s %9s %9s %8s  %s\n' corner figure clock port netlist model diff verdict \
	    >$(HANDOFF)/$(level)/model_check.txt; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model_corner,$(level),$(corner))) \
	  echo "$(level)"; cat $(HANDOFF)/$(level)/model_check.txt;) \
	if [ $$status -eq 0 ]; then \
	  echo "Timing models match within 5 ps or 5%"; \
	else \
	  echo "FAIL: timing models differ from the netlists or could not be timed"; exit 1; \
	fi

# Each damaged timing model in tests/cases/handoff (a sed script on the
# partition's slow model) must fail the comparison at the slow corner.
handoff-models-cases: $(HANDOFF)/fhrx_port/manifest.txt
	@status=0; \
	netlist=$(HANDOFF)/fhrx_port/timing_netlist_slow.txt; \
	$(call handoff_model_session,fhrx_port,slow,netlist,,$$netlist) || { echo "FAIL: netlist timing of fhrx_port"; exit 1; }; \
	for case in tests/cases/handoff/*.sed; do \
	  name=$$(basename $$case .sed); \
	  lib=$(HANDOFF)/fhrx_port/case_$$name.lib; \
	  model=$(HANDOFF)/fhrx_port/case_$$name.txt; \
	  sed -f $$case $(HANDOFF)/fhrx_port/fhrx_port_slow.lib >$$lib; \
	  if cmp -s $$lib $(HANDOFF)/fhrx_port/fhrx_port_slow.lib; then \
	    echo "FAIL: $$case leaves the model unchanged"; status=1; continue; \
	  fi; \
	  rm -f $$model $(HANDOFF)/fhrx_port/case_$$name.check; \
	  $(call handoff_model_session,fhrx_port,slow,model,$$lib,$$model); \
	  if [ -s $$model ] && tclsh flow/handoff/model_compare.tcl $$netlist $$model slow $(HANDOFF)/fhrx_port/case_$$name.check; then \
	    echo "FAIL: the model check passed $$case"; status=1; \
	  else \
	    echo "Rejected as expected: $$case"; grep -h FAIL $(HANDOFF)/fhrx_port/case_$$name.check 2>/dev/null; \
	  fi; \
	done; \
	exit $$status

# The partition's timing models against the same pins timed flat in the
# top, with the partition linked as its netlist and its own parasitics, at
# the same tolerance. The flat session also writes the slews at each
# instance's data and clock pins and the top's load on its outputs, and
# the model is timed again at exactly those, so both sides read the same
# table entries. That comparison is the verdict. The one against the
# figures of handoff-models, at ideal input edges and the electrical SDC's
# loads, is reported for information only.
HANDOFF_FLAT_INSTANCES := u_port0 u_port7
HANDOFF_FLAT_TIMEOUT := 900
HANDOFF_FLAT_TOP_RUN = $(BUILD)/signoff/fhrx
HANDOFF_FLAT_PARTITION_RUN = $(BUILD)/signoff/fhrx_port
HANDOFF_FLAT_SDC := constraints/fhrx_func.sdc constraints/fhrx_flat.sdc
HANDOFF_FLAT_RC_slow := SS
HANDOFF_FLAT_RC_typical := TT
HANDOFF_FLAT_RC_fast := FF
HANDOFF_FLAT_LIBS = $(subst _SS_,_$(HANDOFF_FLAT_RC_$(1))_,$(SLOW_LIBS)) $(BANK_LIB)

# Files of instance u_port0 keep the bare corner name, others add theirs
handoff_flat_file = $(HANDOFF)/fhrx_port/$(1)$(if $(filter u_port0,$(2)),,_$(2)).txt
handoff_flat_result = $(call handoff_flat_file,flat_$(1),$(2))
handoff_flat_conditions = $(call handoff_flat_file,flat_$(1)_conditions,$(2))
handoff_flat_model = $(call handoff_flat_file,flat_model_$(1),$(2))

# $(call handoff_flat_session,CORNER) times every listed instance flat at one corner
define handoff_flat_session
CORNER=$(1) LIBERTY_FILES="$(call HANDOFF_FLAT_LIBS,$(1))" TOP_MODULE=fhrx PARTITION_MODULE=fhrx_port \
  TOP_NETLIST=$(HANDOFF_FLAT_TOP_RUN)/layout/final.v TOP_PARASITICS=$(HANDOFF_FLAT_TOP_RUN)/parasitics/$(HANDOFF_FLAT_RC_$(1)).spef \
  PARTITION_NETLIST=$(HANDOFF_FLAT_PARTITION_RUN)/layout/final.v \
  PARTITION_PARASITICS=$(HANDOFF_FLAT_PARTITION_RUN)/parasitics/$(HANDOFF_FLAT_RC_$(1)).spef \
  SDC_FILES="$(HANDOFF_FLAT_SDC)" INSTANCES="$(HANDOFF_FLAT_INSTANCES)" \
  RESULT_FILES="$(foreach instance,$(HANDOFF_FLAT_INSTANCES),$(call handoff_flat_result,$(1),$(instance)))" \
  CONDITION_FILES="$(foreach instance,$(HANDOFF_FLAT_INSTANCES),$(call handoff_flat_conditions,$(1),$(instance)))" \
  INPUTS="$(HANDOFF_INPUTS_fhrx_port)" OUTPUTS="$(HANDOFF_OUTPUTS_fhrx_port)" \
  timeout $(HANDOFF_FLAT_TIMEOUT) $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/model_flat.tcl \
  >$(HANDOFF)/fhrx_port/flat_$(1).log 2>&1
endef

# $(call handoff_flat_model_session,CORNER,MODEL_LIB,CONDITIONS,RESULT) times a model at one instance's conditions
define handoff_flat_model_session
LEVEL=fhrx_port LIBERTY_FILES="$(call HANDOFF_LIBS_fhrx_port,$(1))" MODEL_LIB=$(2) CONDITIONS_FILE=$(3) \
  NETLIST_FILE=$(HANDOFF)/fhrx_port/fhrx_port.v ELECTRICAL_SDC=constraints/fhrx_port_electrical.sdc \
  WRAPPER_FILE=$(HANDOFF)/fhrx_port/flat_model_wrapper.v CLOCKS="$(HANDOFF_CLOCKS_fhrx_port)" \
  INPUTS="$(HANDOFF_INPUTS_fhrx_port)" OUTPUTS="$(HANDOFF_OUTPUTS_fhrx_port)" RESULT_FILE=$(4) \
  timeout $(HANDOFF_FLAT_TIMEOUT) $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/model_conditions.tcl \
  >$(4).log 2>&1
endef

# $(call handoff_flat_corner,CORNER) times one corner and adds each instance's comparisons to the reports
define handoff_flat_corner
ideal_model=$(HANDOFF)/fhrx_port/timing_model_$(1).txt; \
rm -f $(foreach instance,$(HANDOFF_FLAT_INSTANCES),$(call handoff_flat_result,$(1),$(instance)) \
  $(call handoff_flat_conditions,$(1),$(instance)) $(call handoff_flat_model,$(1),$(instance))); \
$(call handoff_flat_session,$(1)); result=$$?; \
grep -h '^FAIL' $(HANDOFF)/fhrx_port/flat_$(1).log; \
if [ $$result -ne 0 ]; then echo "FAIL: fhrx_port $(1) flat timing ended with exit $$result, see $(HANDOFF)/fhrx_port/flat_$(1).log"; status=1; fi; \
$(foreach instance,$(HANDOFF_FLAT_INSTANCES), \
  flat=$(call handoff_flat_result,$(1),$(instance)); \
  conditions=$(call handoff_flat_conditions,$(1),$(instance)); \
  model=$(call handoff_flat_model,$(1),$(instance)); \
  label="$$(printf '%-7s %s' $(1) $(instance))"; \
  if [ -s $$conditions ]; then \
    $(call handoff_flat_model_session,$(1),$(HANDOFF)/fhrx_port/fhrx_port_$(1).lib,$$conditions,$$model) \
      || { grep -h '^FAIL' $$model.log; echo "FAIL: fhrx_port $(1) $(instance) model timing, see $$model.log"; status=1; }; \
  fi; \
  if [ -s $$flat ] && [ -s $$model ]; then \
    tclsh flow/handoff/model_compare.tcl $$flat $$model "$$label" $$report || status=1; \
  else \
    echo "FAIL: fhrx_port $(1) $(instance) has no figures to compare"; status=1; \
  fi; \
  if [ -s $$flat ] && [ -s $$ideal_model ]; then \
    tclsh flow/handoff/model_compare.tcl $$flat $$ideal_model "$$label" $$ideal; \
  else \
    echo "$$label: not compared, no flat figures or none in $$ideal_model" >>$$ideal; \
  fi;)
endef

# The top's own timing models against the top timed flat, with every
# partition linked as its netlist and its own parasitics. The flat session
# takes the figures of handoff-models at the same ports, under the same
# constraints and clock reference, so its figures compare directly with the
# model's. The netlist side of handoff-models, which links the partition
# as its model, is shown beside them for information.
HANDOFF_FLAT_TOP_REPORT = $(HANDOFF)/fhrx/flat_model_check.txt

# $(call handoff_flat_top_session,CORNER) times the top flat at one corner
define handoff_flat_top_session
SIDE=flat LEVEL=fhrx LIBERTY_FILES="$(call HANDOFF_FLAT_LIBS,$(1))" PARTITION_MODULE=fhrx_port \
  NETLIST_FILE=$(HANDOFF_FLAT_TOP_RUN)/layout/final.v SPEF_FILE=$(HANDOFF_FLAT_TOP_RUN)/parasitics/$(HANDOFF_FLAT_RC_$(1)).spef \
  PARTITION_NETLIST=$(HANDOFF_FLAT_PARTITION_RUN)/layout/final.v \
  PARTITION_PARASITICS=$(HANDOFF_FLAT_PARTITION_RUN)/parasitics/$(HANDOFF_FLAT_RC_$(1)).spef SDC_FILE=constraints/fhrx_func.sdc \
  CLOCKS="$(HANDOFF_CLOCKS_fhrx)" INPUTS="$(HANDOFF_INPUTS_fhrx)" OUTPUTS="$(HANDOFF_OUTPUTS_fhrx)" \
  RESULT_FILE=$(HANDOFF)/fhrx/flat_$(1).txt \
  timeout $(HANDOFF_FLAT_TIMEOUT) $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/model_timing.tcl \
  >$(HANDOFF)/fhrx/flat_$(1).log 2>&1
endef

# $(call handoff_flat_top_model_session,CORNER,MODEL_LIB,RESULT) times a top model as handoff-models does
define handoff_flat_top_model_session
SIDE=model LEVEL=fhrx LIBERTY_FILES="$(call HANDOFF_LIBS_fhrx,$(1))" MODEL_LIB=$(2) \
  NETLIST_FILE=$(HANDOFF)/fhrx/fhrx.v ELECTRICAL_SDC=constraints/fhrx_electrical.sdc \
  WRAPPER_FILE=$(HANDOFF)/fhrx/flat_model_wrapper.v CLOCKS="$(HANDOFF_CLOCKS_fhrx)" \
  INPUTS="$(HANDOFF_INPUTS_fhrx)" OUTPUTS="$(HANDOFF_OUTPUTS_fhrx)" RESULT_FILE=$(3) \
  timeout $(HANDOFF_FLAT_TIMEOUT) $(LAYOUT_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/model_timing.tcl \
  >$(3).log 2>&1
endef

# $(call handoff_flat_top_corner,CORNER) times the top flat at one corner and compares it with both sides of handoff-models
define handoff_flat_top_corner
flat=$(HANDOFF)/fhrx/flat_$(1).txt; \
model=$(HANDOFF)/fhrx/timing_model_$(1).txt; \
netlist=$(HANDOFF)/fhrx/timing_netlist_$(1).txt; \
rm -f $$flat; \
$(call handoff_flat_top_session,$(1)); result=$$?; \
grep -h '^FAIL' $(HANDOFF)/fhrx/flat_$(1).log; \
if [ $$result -ne 0 ]; then echo "FAIL: fhrx $(1) flat timing ended with exit $$result, see $(HANDOFF)/fhrx/flat_$(1).log"; status=1; fi; \
if [ -s $$model ] && [ ! $$model -nt $(HANDOFF)/fhrx/fhrx_$(1).lib ]; then \
  echo "FAIL: $$model is older than the top's $(1) model, run handoff-models"; status=1; \
elif [ -s $$flat ] && [ -s $$model ]; then \
  tclsh flow/handoff/model_compare.tcl $$flat $$model $(1) $$top_rows || status=1; \
else \
  echo "FAIL: fhrx $(1) has no flat or model figures to compare"; status=1; \
fi; \
if [ -s $$flat ] && [ -s $$netlist ]; then tclsh flow/handoff/model_compare.tcl $$flat $$netlist $(1) $$top_netlist; fi;
endef

handoff-models-flat:
	@test -n "$(LAYOUT_EXE)" || { echo "FAIL: no layout tool"; exit 1; }
	@status=0; \
	report=$(HANDOFF)/fhrx_port/flat_model_check.txt; \
	ideal=$(HANDOFF)/fhrx_port/flat_model_check_ideal.txt; \
	printf '%-7s %-7s %-16s %-10s %-16s %9s %9s %8s  %s\n' corner instance figure clock port flat model diff verdict >$$report; \
	printf '%-7s %-7s %-16s %-10s %-16s %9s %9s %8s  %s\n' corner instance figure clock port flat model diff limit >$$ideal; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_flat_corner,$(corner))) \
	{ echo; echo "For information only, not part of the verdict: the model as handoff-models timed it,"; \
	  echo "at ideal input edges and the electrical SDC's loads"; \
	  sed -e 's/  FAIL$$/  over/' -e 's/  pass$$/  within/' $$ideal; } >>$$report; \
	cat $$report; \
	top_rows=$(HANDOFF)/fhrx/flat_model_rows.txt; \
	top_netlist=$(HANDOFF)/fhrx/flat_netlist_rows.txt; \
	rm -f $$top_rows $$top_netlist; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_flat_top_corner,$(corner))) \
	{ printf '%-7s %-16s %-10s %-16s %9s %9s %8s  %-7s %9s %8s\n' corner figure clock port flat model diff verdict netlist diff; \
	  touch $$top_rows $$top_netlist; \
	  awk 'FILENAME == ARGV[1] { if (NF == 8) netlist[$$1 " " $$2 " " $$3 " " $$4] = $$6 " " $$7; next } \
	    { key = $$1 " " $$2 " " $$3 " " $$4 } \
	    NF == 8 && key in netlist { split(netlist[key], side, " "); printf "%-90s %9s %8s\n", $$0, side[1], side[2]; next } \
	    { print }' $$top_netlist $$top_rows; \
	  echo; echo "The verdict is the model's against flat timing. The last two columns are for information only:"; \
	  echo "the top's netlist with the partition linked as its model, as handoff-models timed it, and its difference from flat."; \
	  echo "Both sides read the parasitics that the sign-off runs extracted, as the views were written from them."; \
	} >$(HANDOFF_FLAT_TOP_REPORT); \
	echo; echo fhrx; cat $(HANDOFF_FLAT_TOP_REPORT); \
	if [ $$status -eq 0 ]; then \
	  echo "Timing models match flat timing within 5 ps or 5% at the flat slews and loads"; \
	else \
	  echo "FAIL: timing models differ from flat timing or could not be compared"; exit 1; \
	fi

# Each damaged model in tests/cases/handoff/flat (a sed script on the
# partition's slow model) is timed at the slow corner's conditions of
# u_port0 and must fail more figures against its flat timing than the
# model as written does. The flat figures, conditions and model figures
# are those of the last handoff-models-flat. A script named fhrx_*.sed
# damages the top's slow model instead, which is timed as handoff-models
# times it and compared with the top's flat figures in the same way.
handoff-models-flat-cases:
	@test -n "$(LAYOUT_EXE)" || { echo "FAIL: no layout tool"; exit 1; }
	@flat=$(call handoff_flat_result,slow,u_port0); \
	conditions=$(call handoff_flat_conditions,slow,u_port0); \
	model=$(call handoff_flat_model,slow,u_port0); \
	test -s $$flat && test -s $$conditions && test -s $$model \
	  || { echo "FAIL: no flat figures, conditions or model figures at the slow corner, run handoff-models-flat"; exit 1; }; \
	rm -f $(HANDOFF)/fhrx_port/flat_case_clean.check; \
	tclsh flow/handoff/model_compare.tcl $$flat $$model slow $(HANDOFF)/fhrx_port/flat_case_clean.check; \
	clean=$$(grep -c 'FAIL' $(HANDOFF)/fhrx_port/flat_case_clean.check); \
	status=0; \
	for case in tests/cases/handoff/flat/*.sed; do \
	  case $$(basename $$case) in fhrx_port_*) ;; fhrx_*) continue ;; *) echo "FAIL: $$case names neither level"; status=1; continue ;; esac; \
	  name=$$(basename $$case .sed); \
	  lib=$(HANDOFF)/fhrx_port/flat_case_$$name.lib; \
	  damaged=$(HANDOFF)/fhrx_port/flat_case_$$name.txt; \
	  check=$(HANDOFF)/fhrx_port/flat_case_$$name.check; \
	  sed -f $$case $(HANDOFF)/fhrx_port/fhrx_port_slow.lib >$$lib; \
	  if cmp -s $$lib $(HANDOFF)/fhrx_port/fhrx_port_slow.lib; then \
	    echo "FAIL: $$case leaves the model unchanged"; status=1; continue; \
	  fi; \
	  rm -f $$damaged $$check; \
	  $(call handoff_flat_model_session,slow,$$lib,$$conditions,$$damaged); \
	  if [ -s $$damaged ]; then tclsh flow/handoff/model_compare.tcl $$flat $$damaged slow $$check; fi; \
	  failed=$$(grep -c 'FAIL' $$check 2>/dev/null); \
	  if [ "$${failed:-0}" -gt "$$clean" ]; then \
	    echo "Rejected as expected: $$case"; grep -h FAIL $$check | grep -v -x -F -f $(HANDOFF)/fhrx_port/flat_case_clean.check; \
	  elif [ -s $$damaged ]; then \
	    echo "FAIL: the flat model check passed $$case"; status=1; \
	  else \
	    echo "FAIL: $$case could not be timed, see $$damaged.log"; status=1; \
	  fi; \
	done; \
	flat=$(HANDOFF)/fhrx/flat_slow.txt; \
	model=$(HANDOFF)/fhrx/timing_model_slow.txt; \
	test -s $$flat && test -s $$model \
	  || { echo "FAIL: no flat or model figures of fhrx at the slow corner, run handoff-models and handoff-models-flat"; exit 1; }; \
	rm -f $(HANDOFF)/fhrx/flat_case_clean.check; \
	tclsh flow/handoff/model_compare.tcl $$flat $$model slow $(HANDOFF)/fhrx/flat_case_clean.check; \
	clean=$$(grep -c 'FAIL' $(HANDOFF)/fhrx/flat_case_clean.check); \
	for case in tests/cases/handoff/flat/fhrx_*.sed; do \
	  case $$(basename $$case) in fhrx_port_*) continue ;; esac; \
	  name=$$(basename $$case .sed); \
	  lib=$(HANDOFF)/fhrx/flat_case_$$name.lib; \
	  damaged=$(HANDOFF)/fhrx/flat_case_$$name.txt; \
	  check=$(HANDOFF)/fhrx/flat_case_$$name.check; \
	  sed -f $$case $(HANDOFF)/fhrx/fhrx_slow.lib >$$lib; \
	  if cmp -s $$lib $(HANDOFF)/fhrx/fhrx_slow.lib; then \
	    echo "FAIL: $$case leaves the model unchanged"; status=1; continue; \
	  fi; \
	  rm -f $$damaged $$check; \
	  $(call handoff_flat_top_model_session,slow,$$lib,$$damaged); \
	  if [ -s $$damaged ]; then tclsh flow/handoff/model_compare.tcl $$flat $$damaged slow $$check; fi; \
	  failed=$$(grep -c 'FAIL' $$check 2>/dev/null); \
	  if [ "$${failed:-0}" -gt "$$clean" ]; then \
	    echo "Rejected as expected: $$case"; grep -h FAIL $$check | grep -v -x -F -f $(HANDOFF)/fhrx/flat_case_clean.check; \
	  elif [ -s $$damaged ]; then \
	    echo "FAIL: the flat model check passed $$case"; status=1; \
	  else \
	    echo "FAIL: $$case could not be timed, see $$damaged.log"; status=1; \
	  fi; \
	done; \
	exit $$status
