# Cell budget of both levels by unit and by layout class

.PHONY: cell-budget cell-budget-case

CELL_BUDGET := $(BUILD)/cell_budget
CELL_BUDGET_CASES := tests/cases/cell_budget

# Each level's synthesized netlist, its final netlist and its final layout
CELL_BUDGET_PORT ?= $(PORT)/synth/fhrx_port.v $(PORT_FINAL)/fhrx_port.v $(PORT_FINAL)/fhrx_port.def
CELL_BUDGET_TOP ?= $(TOP)/synth/fhrx.v $(TOP_FINAL)/fhrx.v $(TOP_FINAL)/fhrx.def

cell-budget:
	python3 checks/cell_budget.py --partition $(CELL_BUDGET_PORT) --top $(CELL_BUDGET_TOP) \
	  --output $(BUILD)/cell_budget.rst
	@echo "cell budget written to $(BUILD)/cell_budget.rst"

# The small pair in tests/cases/cell_budget must pass, and each damaged
# input must fail with the message given here.
CELL_BUDGET_GOOD_PORT := $(addprefix $(CELL_BUDGET_CASES)/,part_synth.v part_final.v part_final.def)
CELL_BUDGET_GOOD_TOP := $(addprefix $(CELL_BUDGET_CASES)/,top_synth.v top_final.v top_final.def)
CELL_BUDGET_EXPECTED_unclassified := instance mystery5 (BUFx2_ASAP7_75t_R) fits no class
CELL_BUDGET_EXPECTED_missing := cannot read netlist $(CELL_BUDGET)/missing.v

cell-budget-case:
	@mkdir -p $(CELL_BUDGET)
	@python3 checks/cell_budget.py --partition $(CELL_BUDGET_GOOD_PORT) --top $(CELL_BUDGET_GOOD_TOP) \
	    >$(CELL_BUDGET)/case_good.log 2>&1 \
	  || { cat $(CELL_BUDGET)/case_good.log; echo "FAIL: the cell budget rejected the good case"; exit 1; }
	@for case in unclassified missing; do \
	  log=$(CELL_BUDGET)/case_$$case.log; \
	  case $$case in \
	    unclassified) port="$(CELL_BUDGET_CASES)/part_synth.v $(CELL_BUDGET_CASES)/part_final_unclassified.v \
	                        $(CELL_BUDGET_CASES)/part_final.def"; \
	                  expected='$(CELL_BUDGET_EXPECTED_unclassified)' ;; \
	    missing) port="$(CELL_BUDGET_CASES)/part_synth.v $(CELL_BUDGET)/missing.v $(CELL_BUDGET_CASES)/part_final.def"; \
	             expected='$(CELL_BUDGET_EXPECTED_missing)' ;; \
	  esac; \
	  if python3 checks/cell_budget.py --partition $$port --top $(CELL_BUDGET_GOOD_TOP) >$$log 2>&1; then \
	    echo "FAIL: the cell budget passed $$case"; exit 1; \
	  elif ! grep -qF "$$expected" $$log; then \
	    echo "FAIL: the cell budget failed $$case without '$$expected'"; cat $$log; exit 1; \
	  else \
	    echo "Rejected as expected: $$case ($$(grep -F "$$expected" $$log))"; \
	  fi; \
	done
