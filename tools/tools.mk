# Team tools: gatesyn synthesizes, laypnr stands in for openroad in the
# OpenROAD flow scripts. Nothing outside tools/ names either of them.

SYNTHESIS_EXE := gatesyn
LAYOUT_EXE := $(shell command -v laypnr)
SYNTHESIS_EFFORT := medium

# Versions, which the stage hashes include
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_EXE) --version 2>/dev/null | head -1 | tr -s ' ' _)
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>/dev/null | head -1 | tr -s ' ' _)

# $(call synthesize,TOP,SOURCES,SDC,RESETS,NETLIST,REPORT_FOLDER)
# The SDC reads the sign-off tool's sdc.tcl for port budgets, so its folder is opened
# to the SDC reader.
define synthesize
	mkdir -p $(6)
	@echo "synthesis of $(1) into $(5)"
	@SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$(2)" \
	SYNTH_SDC=$(3) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_RESETS="$(4)" \
	SYNTH_NETLIST=$(5).tmp \
	SYNTH_REPORTS=$(6) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_EFFORT=$(SYNTHESIS_EFFORT) \
	PLATFORM_DIR=$(ASAP7_DIR) \
	$(SYNTHESIS_EXE) tools/synth.tcl >$(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	@mv $(5).tmp $(5)
	@grep -h FLOW-040 $(6)/synth.log
endef

# Equivalence of the placed partition
include tools/equivalence.mk

include tools/simulation.mk
