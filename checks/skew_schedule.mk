# Skew schedule of both levels' final layouts: group and endpoint tables

.PHONY: skew-schedule skew-schedule-case

SKEW := $(BUILD)/skew_schedule
SKEW_THREADS := 4
SKEW_SCHEDULE ?= flow/skew_schedule.csv
SKEW_LEVELS ?= fhrx_port fhrx
SKEW_ENDPOINTS ?= doc/skew_schedule_endpoints.csv
SKEW_LAYOUT ?= commit $(shell git rev-parse --short HEAD)

SKEW_PORT_DATABASE ?= $(PORT_RESULTS)/6_final.odb
SKEW_PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
SKEW_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb
SKEW_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

# Limits of the specification, in ps. The plan holds at SS, and every
# offset is bounded at both corners.
SKEW_SIZE_LIMIT := 120
SKEW_MISS_LIMIT := 15

SKEW_fhrx_port_SDC := constraints/fhrx_port_func.sdc
SKEW_fhrx_port_slow_LIBS = $(SLOW_LIBS)
SKEW_fhrx_port_fast_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
SKEW_fhrx_SDC := constraints/fhrx_func.sdc
SKEW_fhrx_slow_LIBS = $(SLOW_LIBS) $(BANK_LIB) $(PARTITION_LIB)
SKEW_fhrx_fast_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(BANK_LIB) $(PARTITION_FAST_LIB)
SKEW_fhrx_port_DATABASE = $(SKEW_PORT_DATABASE)
SKEW_fhrx_port_SPEF = $(SKEW_PORT_SPEF)
SKEW_fhrx_DATABASE = $(SKEW_TOP_DATABASE)
SKEW_fhrx_SPEF = $(SKEW_TOP_SPEF)

# $(call skew_session,LEVEL,CORNER,SCHEDULE,FOLDER)
# One corner a session. A session passes only with exit 0 and its closing
# line in the log.
define skew_session
rm -f $(4)/$(1)_$(2).csv; \
LEVEL=$(1) CORNER=$(2) LIBS="$(SKEW_$(1)_$(2)_LIBS)" DATABASE=$(SKEW_$(1)_DATABASE) SPEF_FILE=$(SKEW_$(1)_SPEF) \
  SDC_FILE=$(SKEW_$(1)_SDC) SKEW_SCHEDULE=$(3) TABLE_FILE=$(4)/$(1)_$(2).csv \
  $(LAYOUT_EXE) -no_init -exit -threads $(SKEW_THREADS) checks/skew_table.tcl >$(4)/$(1)_$(2).log 2>&1; \
code=$$?; \
grep -h -e '^FAIL' -e 'reference at' -e 'endpoints$$' $(4)/$(1)_$(2).log; \
if [ $$code -ne 0 ] || ! grep -q '^Skew table of $(1) at $(2) written$$' $(4)/$(1)_$(2).log; then \
  grep -q '^Skew table of' $(4)/$(1)_$(2).log || tail -n 3 $(4)/$(1)_$(2).log; echo "FAIL: $(4)/$(1)_$(2).log, exit status $$code"; status=1; \
fi;
endef

# $(call skew_run,LEVELS,SCHEDULE,FOLDER)
# Every session runs, then the tables are joined and checked.
define skew_run
test -n "$(LAYOUT_EXE)" || { echo "FAIL: no layout tool"; exit 1; }; \
mkdir -p $(3); status=0; \
$(foreach level,$(1),$(foreach corner,slow fast,$(call skew_session,$(level),$(corner),$(2),$(3)))) \
[ $$status -eq 0 ] && python3 checks/skew_format.py --layout "$(SKEW_LAYOUT)" \
  --size-limit $(SKEW_SIZE_LIMIT) --miss-limit $(SKEW_MISS_LIMIT) \
  --groups $(3)/groups.csv --endpoints $(3)/endpoints.csv \
  $(foreach level,$(1),$(foreach corner,slow fast,$(3)/$(level)_$(corner).csv))
endef

# The endpoint table goes to the documents only when the schedule passes.
skew-schedule:
	@mkdir -p $(SKEW)
	@{ $(call skew_run,$(SKEW_LEVELS),$(SKEW_SCHEDULE),$(SKEW)); } | tee $(SKEW)/report.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	@cp $(SKEW)/endpoints.csv $(SKEW_ENDPOINTS)
	@echo "endpoint table in $(SKEW_ENDPOINTS), group table in $(SKEW)/groups.csv"

# The target must fail on each damaged schedule in tests/cases/skew_schedule,
# run against the partition, with the message that the case names on its
# line "# Expected:"
SKEW_CASES := moved_plan unmatched_pattern

skew-schedule-case:
	@for case in $(SKEW_CASES); do \
	  table=$(SKEW)/case_$$case/schedule.csv; \
	  expected=$$(sed -n 's/^# Expected: //p' tests/cases/skew_schedule/$$case.csv); \
	  mkdir -p $(SKEW)/case_$$case; \
	  grep -v '^#' tests/cases/skew_schedule/$$case.csv >$$table; \
	  if ( $(call skew_run,fhrx_port,$$table,$(SKEW)/case_$$case) ) >$(SKEW)/case_$$case/report.txt 2>&1; then \
	    echo "FAIL: the skew schedule passed $$case"; exit 1; \
	  elif ! grep -qF "$$expected" $(SKEW)/case_$$case/report.txt; then \
	    echo "FAIL: the skew schedule failed $$case without '$$expected'"; exit 1; \
	  else \
	    echo "Rejected as expected: $$case"; \
	  fi; \
	done
