# Hold-buffer area by group, SLVT share, utilization and plain channels of
# each level's final layout

.PHONY: area-fhrx_port area-fhrx area-case

AREA := $(BUILD)/area
AREA_THREADS := 2
AREA_PORT_DATABASE ?= $(PORT_RESULTS)/6_final.odb
AREA_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb

# Limits of the specification
AREA_PORT_HOLD_LIMIT := 8
AREA_TOP_HOLD_LIMIT := 10
AREA_SLVT_LIMIT := 28
AREA_PORT_UTILIZATION_LIMIT := 58
AREA_CHANNEL_LIMIT := 12

AREA_PORT_CHECK = LEVEL=fhrx_port DATABASE=$(AREA_PORT_DATABASE) LIBERTY_FILES="$(SLOW_LIBS)" \
  SDC_FILES="constraints/fhrx_port_func.sdc constraints/fhrx_port_shift.sdc" \
  HOLD_LIMIT=$(AREA_PORT_HOLD_LIMIT) SLVT_LIMIT=$(AREA_SLVT_LIMIT) UTILIZATION_LIMIT=$(AREA_PORT_UTILIZATION_LIMIT) \
  PLATFORM_DIR=$(ASAP7_DIR) SKEW_SCHEDULE=flow/skew_schedule.csv \
  $(LAYOUT_EXE) -no_init -exit -threads $(AREA_THREADS) checks/area.tcl

AREA_TOP_CHECK = LEVEL=fhrx DATABASE=$(AREA_TOP_DATABASE) \
  LIBERTY_FILES="$(SLOW_LIBS) $(BANK_LIB) $(PARTITION_LIB)" \
  SDC_FILES="constraints/fhrx_func.sdc constraints/fhrx_shift.sdc" \
  HOLD_LIMIT=$(AREA_TOP_HOLD_LIMIT) SLVT_LIMIT=$(AREA_SLVT_LIMIT) UTILIZATION_LIMIT= \
  PLATFORM_DIR=$(ASAP7_DIR) SKEW_SCHEDULE=flow/skew_schedule.csv \
  $(LAYOUT_EXE) -no_init -exit -threads $(AREA_THREADS) checks/area.tcl

AREA_CHANNEL_CHECK = CHANNEL_LIMIT=$(AREA_CHANNEL_LIMIT) \
  $(LAYOUT_EXE) -no_init -exit -threads $(AREA_THREADS) checks/channels.tcl

# $(call area_run,LOG,COMMAND)
# Runs a check into its log and prints its figures and failures. A check
# passes only on exit status 0 with its closing line in the log, and one that
# stopped before that line shows the end of its log.
area_run = { mkdir -p $(AREA); $(2) >$(1) 2>&1; code=$$?; \
  grep -h -e '^FAIL' -e '^Damaged' -e '^fhrx[a-z_]*: ' -e '^  ' -e '^[0-9]* hard objects' -e '^Area check' -e '^Channel check' $(1); \
  if ! grep -q -E '^(Area check of [a-z_]+|Channel check): [0-9]+ failures$$' $(1); then tail -n 3 $(1); fi; \
  if [ $$code -ne 0 ] || ! grep -q -E '^(Area check of [a-z_]+|Channel check): 0 failures$$' $(1); then \
    echo "FAIL: $(1), exit status $$code"; false; \
  fi; }

area-fhrx_port:
	@$(call area_run,$(AREA)/fhrx_port.log,$(AREA_PORT_CHECK))

area-fhrx:
	@status=0; \
	  $(call area_run,$(AREA)/fhrx.log,$(AREA_TOP_CHECK)) || status=1; \
	  $(call area_run,$(AREA)/fhrx_channels.log,DATABASE=$(AREA_TOP_DATABASE) $(AREA_CHANNEL_CHECK)) || status=1; \
	  exit $$status

# Each check must fail on its bad input in tests/cases/area, with the
# message that the case names on its line "# Expected:". The damaged
# partitions are copies of the final partition in memory, and each level
# must also fail without its database.
AREA_CASES := hold_area slvt_share utilization

area-case:
	@mkdir -p $(AREA)
	@for case in $(AREA_CASES); do \
	  log=$(AREA)/case_$$case.log; \
	  expected=$$(sed -n 's/^# Expected: //p' tests/cases/area/$$case.tcl); \
	  if CHECK_CASE=tests/cases/area/$$case.tcl $(AREA_PORT_CHECK) >$$log 2>&1; then \
	    echo "FAIL: the area check passed $$case"; exit 1; \
	  elif ! grep -qF "$$expected" $$log; then \
	    echo "FAIL: the area check failed $$case without '$$expected'"; exit 1; \
	  else \
	    echo "Rejected as expected: $$case ($$(grep -F "$$expected" $$log))"; \
	  fi; \
	done
	@log=$(AREA)/case_channel_wide.log; \
	  expected=$$(sed -n 's/^# Expected: //p' tests/cases/area/channel_wide.def); \
	  if DATABASE= LEF_FILES=tests/cases/area/channel_wide.lef DEF_FILE=tests/cases/area/channel_wide.def \
	      $(AREA_CHANNEL_CHECK) >$$log 2>&1; then \
	    echo "FAIL: the channel check passed channel_wide"; exit 1; \
	  elif ! grep -qF "$$expected" $$log; then \
	    echo "FAIL: the channel check failed channel_wide without '$$expected'"; exit 1; \
	  else \
	    echo "Rejected as expected: channel_wide ($$(grep -F "$$expected" $$log))"; \
	  fi
	@for level in fhrx_port fhrx; do \
	  log=$(AREA)/case_missing_$$level.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) area-$$level \
	      AREA_PORT_DATABASE=$(AREA)/missing.odb AREA_TOP_DATABASE=$(AREA)/missing.odb >$$log 2>&1; then \
	    echo "FAIL: area-$$level passed without its database"; exit 1; \
	  elif ! grep -qF "FAIL: no database $(AREA)/missing.odb" $$log; then \
	    echo "FAIL: area-$$level failed without its database, but not for that"; exit 1; \
	  else \
	    echo "Rejected as expected: area-$$level without its database"; \
	  fi; \
	done
