# Flat timing across the hierarchy, with clock insertion and skew through it

.PHONY: flat-timing flat-case

FLAT := $(BUILD)/flat
FLAT_THREADS := 4
FLAT_TIMEOUT := 1800
FLAT_PATHS := 10

# Each level's final netlist and parasitics, as its sign-off run writes them
FLAT_TOP_RUN := $(BUILD)/signoff/fhrx
FLAT_PARTITION_RUN := $(BUILD)/signoff/fhrx_port
FLAT_SCHEDULE := flow/skew_schedule.csv

# The crossings inside the partitions are bounded only when timed flat.
FLAT_FUNC_SDC := constraints/fhrx_func.sdc constraints/fhrx_flat.sdc
FLAT_SHIFT_SDC := constraints/fhrx_shift.sdc constraints/fhrx_flat_shift.sdc

# One corner a session. The bank has a typical view only, and the
# constraints derate it for both corners.
FLAT_BANK_LIB := $(ASAP7_LIBS)/fakeram7_2048x39.lib
FLAT_SS_LIBS := $(SLOW_LIBS) $(FLAT_BANK_LIB)
FLAT_TT_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(FLAT_BANK_LIB)
FLAT_FF_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(FLAT_BANK_LIB)

# Clock tree limits in ps, judged at SS
FLAT_LIMIT_CORNER := SS
CORE_INSERTION_PS := 595
CORE_SKEW_PS := 100
CFG_INSERTION_PS := 420
RX_INSERTION_PS := 350
RX_SKEW_PS := 80

# $(call flat_session,MODE,CORNER,SDC_FILES,SCHEDULE,NAME) writes $(FLAT)/NAME.rpt and NAME.log
define flat_session
rm -f $(FLAT)/$(5).rpt; \
case $(2) in SS) libs="$(FLAT_SS_LIBS)" ;; TT) libs="$(FLAT_TT_LIBS)" ;; FF) libs="$(FLAT_FF_LIBS)" ;; *) libs="" ;; esac; \
MODE=$(1) CORNER=$(2) SDC_FILES="$(3)" SKEW_SCHEDULE=$(4) REPORT_FILE=$(FLAT)/$(5).rpt LIBERTY_FILES="$$libs" \
  TOP_MODULE=fhrx PARTITION_MODULE=fhrx_port PATH_COUNT=$(FLAT_PATHS) \
  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v TOP_PARASITICS=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
  PARTITION_NETLIST=$(FLAT_PARTITION_RUN)/layout/final.v PARTITION_PARASITICS=$(FLAT_PARTITION_RUN)/parasitics/$(2).spef \
  LIMIT_CORNER=$(FLAT_LIMIT_CORNER) CORE_INSERTION_PS=$(CORE_INSERTION_PS) CORE_SKEW_PS=$(CORE_SKEW_PS) \
  CFG_INSERTION_PS=$(CFG_INSERTION_PS) RX_INSERTION_PS=$(RX_INSERTION_PS) RX_SKEW_PS=$(RX_SKEW_PS) \
  timeout $(FLAT_TIMEOUT) $(LAYOUT_EXE) -no_init -exit -threads $(FLAT_THREADS) checks/flat_timing.tcl \
  >$(FLAT)/$(5).log 2>&1
endef

# A session passes only with exit 0 and its report's last line saying so.
# Every session runs, and the target fails after the last if any failed.
flat-timing:
	@test -n "$(LAYOUT_EXE)" || { echo "FAIL: no layout tool"; exit 1; }
	@mkdir -p $(FLAT)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    name=$${mode}_$$corner; \
	    case $$mode in func) sdc="$(FLAT_FUNC_SDC)" ;; shift) sdc="$(FLAT_SHIFT_SDC)" ;; esac; \
	    $(call flat_session,$$mode,$$corner,$$sdc,$(FLAT_SCHEDULE),$$name); \
	    result=$$?; \
	    verdict=$$(tail -n 1 $(FLAT)/$$name.rpt 2>/dev/null); \
	    grep -h '^FAIL' $(FLAT)/$$name.rpt 2>/dev/null; \
	    if [ $$result -eq 0 ] && [ "$$verdict" = "Flat timing $$mode $$corner: PASS" ]; then \
	      echo "$$verdict"; \
	    else \
	      echo "FAIL: flat timing $$mode $$corner ended with exit $$result, see $(FLAT)/$$name.log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	cat $(FLAT)/func_SS.rpt $(FLAT)/func_TT.rpt $(FLAT)/func_FF.rpt $(FLAT)/shift_SS.rpt $(FLAT)/shift_TT.rpt $(FLAT)/shift_FF.rpt \
	  >$(FLAT)/flat_timing.rpt 2>/dev/null; \
	echo "Report in $(FLAT)/flat_timing.rpt"; \
	exit $$status

# Each damaged input in tests/cases/flat must fail a functional session at
# SS with the message on its line "# Expected:". A .sdc is read after the
# functional constraints, and a .csv replaces the skew schedule.
flat-case:
	@test -n "$(LAYOUT_EXE)" || { echo "FAIL: no layout tool"; exit 1; }
	@mkdir -p $(FLAT)
	@status=0; \
	for file in tests/cases/flat/*; do \
	  name=case_$$(basename $${file%.*}); \
	  expected=$$(sed -n 's/^# Expected: //p' $$file); \
	  case $$file in \
	    *.sdc) sdc="$(FLAT_FUNC_SDC) $$file"; schedule=$(FLAT_SCHEDULE) ;; \
	    *.csv) sdc="$(FLAT_FUNC_SDC)"; schedule=$$file ;; \
	    *) echo "FAIL: $$file is no flat timing case"; status=1; continue ;; \
	  esac; \
	  if [ -z "$$expected" ]; then \
	    echo "FAIL: $$file has no expected message"; status=1; \
	  elif $(call flat_session,func,SS,$$sdc,$$schedule,$$name); then \
	    echo "FAIL: flat timing passed $$file"; status=1; \
	  elif ! grep -qF "$$expected" $(FLAT)/$$name.rpt; then \
	    echo "FAIL: flat timing failed $$file without '$$expected'"; status=1; \
	  else \
	    echo "Rejected as expected: $$file"; \
	  fi; \
	done; \
	exit $$status
