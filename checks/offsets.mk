# Scheduled clock offsets of each level's final database

.PHONY: offsets-fhrx_port offsets-fhrx offsets-case

SKEW_SCHEDULE ?= flow/skew_schedule.csv
PORT_OFFSETS_LOG ?= $(PORT)/offsets.log
TOP_OFFSETS_LOG ?= $(TOP)/offsets.log
OFFSETS_LOG_FILTER := grep -v -e '^read' -e '^generated-by' -e '^\[INFO' -e '^\[WARNING STA-1122'

# $(call offsets_check,LEVEL,RESULTS,SDC,SLOW_MACRO_LIBS,FAST_MACRO_LIBS)
offsets_check = LEVEL=$(1) DATABASE=$(2)/6_final.odb PARASITICS=spef SPEF_FILE=$(2)/6_final.spef SDC_FILE=$(3) \
  SLOW_LIBS="$(SLOW_LIBS) $(4)" FAST_LIBS="$(subst _SS_,_FF_,$(SLOW_LIBS)) $(5)" PLATFORM_DIR=$(ASAP7_DIR) \
  $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS) checks/offsets.tcl

PORT_OFFSETS = $(call offsets_check,fhrx_port,$(PORT_RESULTS),constraints/fhrx_port_func.sdc,,)
TOP_OFFSETS = $(call offsets_check,fhrx,$(TOP_RESULTS),constraints/fhrx_func.sdc,\
  $(BANK_LIB) $(PARTITION_LIB),$(BANK_LIB) $(PARTITION_FAST_LIB))

offsets-fhrx_port:
	@SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(PORT_OFFSETS) >$(PORT_OFFSETS_LOG) 2>&1; \
	  status=$$?; $(OFFSETS_LOG_FILTER) $(PORT_OFFSETS_LOG); [ $$status -eq 0 ]

offsets-fhrx:
	@SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(TOP_OFFSETS) >$(TOP_OFFSETS_LOG) 2>&1; \
	  status=$$?; $(OFFSETS_LOG_FILTER) $(TOP_OFFSETS_LOG); [ $$status -eq 0 ]

# The check must fail on each damaged plan in tests/cases/offsets, run
# against the partition, with the message given here
OFFSETS_EXPECTED_moved_plan := FAIL: sequence_loop: .* from the plan of 80 ps
OFFSETS_EXPECTED_unmatched_pattern := FAIL: sequence_loop: u_flow.f2_held_q\* matches no clock pin

offsets-case:
	@for case in moved_plan unmatched_pattern; do \
	  table=tests/cases/offsets/$$case.csv; \
	  log=$(basename $(PORT_OFFSETS_LOG))_$$case.log; \
	  case $$case in \
	    moved_plan) expected='$(OFFSETS_EXPECTED_moved_plan)';; \
	    unmatched_pattern) expected='$(OFFSETS_EXPECTED_unmatched_pattern)';; \
	  esac; \
	  if SKEW_SCHEDULE=$$table $(PORT_OFFSETS) >$$log 2>&1; then \
	    echo "FAIL: the offset check passed $$table"; exit 1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "FAIL: the offset check failed $$table without '$$expected'"; exit 1; \
	  else \
	    echo "Rejected as expected: $$table"; \
	  fi; \
	done
