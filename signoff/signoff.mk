# Checks of every landing, and the full sign-off

LEVELS := fhrx_port fhrx
CI_SIGNOFF_THREADS ?= 4

.PHONY: ci ci-function ci-layout ci-early signoff $(addprefix ci-function-,$(LEVELS))

# Lock, design description, testbench and mutants on the RTL, one level each
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/ci_$*

ci-function: $(addprefix ci-function-,$(LEVELS))

# The partition through placement with its checks, its placed netlist proved
# equal to the RTL, and the constraints and taps of each level before routing
ci-layout: port-place
	$(MAKE) --no-print-directory port-abstract
	$(MAKE) --no-print-directory port-equivalence
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory ci-early

ci-early:
	signoff run signoff/fhrx_port.toml --early $(PORT_DEF) -j $(CI_SIGNOFF_THREADS) --out $(BUILD)/signoff/early_fhrx_port
	signoff run signoff/fhrx.toml --early $(TOP)/synth/fhrx.v -j $(CI_SIGNOFF_THREADS) --out $(BUILD)/signoff/early_fhrx \
	  $(foreach corner,slow typical fast,-D partition_$(corner)=$(PORT)/fhrx_port_$(corner)) -D partition=$(PORT)/fhrx_port

# The two sign-off runs on the RTL go beside the layout steps.
ci:
	signoff lock
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function-fhrx_port ci-function-fhrx ci-layout
	$(MAKE) --no-print-directory mutant-proof
	$(MAKE) --no-print-directory random-start
	@echo "ci: every check passed"

# Every level from a clean checkout to GDS, the sign-off runs one after the
# other, then our own checks of the targets that the sign-off command
# doesn't measure, and last the hand-off views of both levels. Every check
# runs even after a failure, and the target fails if any of them did.
OWN_CHECKS := port-scan-sim top-scan-sim four-state random-start \
  offsets-fhrx_port offsets-fhrx offsets-case \
  skew-schedule skew-schedule-case \
  area-fhrx_port area-fhrx area-case \
  flat-timing flat-case mutant-proof \
  cell-budget cell-budget-case

# Each whole run writes its figures into runs/signoff.csv (--record), since
# a new layout changes them; `signoff run` without it compares against them.
# The thread count is pinned, so that runs repeat.
SIGNOFF_THREADS := 14
SIGNOFF_RECORD := --record

signoff:
	$(MAKE) --no-print-directory port-final port-views
	$(MAKE) --no-print-directory top-final top-views
	$(MAKE) --no-print-directory port-check top-check
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL: $$check"; status=1; }; \
	done; \
	for step in handoff handoff-models handoff-models-cases handoff-models-flat handoff-models-flat-cases; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL: $$step"; status=1; }; \
	done; \
	exit $$status
