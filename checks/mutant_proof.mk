# Unbounded proofs that survivors 105 and 95 of the top's mutant draw are equivalent

.PHONY: mutant-proof

MUTANT_PROOF := $(or $(BUILD),build)/mutant_proof
MUTANT_PROOF_TIMEOUT := 120

# miters, by the prefix of the case name
DRAIN_MITER := --wrapper checks/mutant_proof/drain_miter.sv --engine pdr
PARSE_MITER := --wrapper checks/mutant_proof/parse_miter.sv --engine induction --depth 2

# Exit 0 of prove.py is a proof, 1 a counterexample, 2 anything else. Each
# case in tests/cases/mutant_proof must end with a counterexample.
# Note that starting the two drain copies from independent states
# (prove.py --start independent) fails at step 0 even for the original
# against itself, since every output of the drain is a register.
mutant-proof:
	@python3 checks/mutant_proof/prove.py $(DRAIN_MITER) --timeout $(MUTANT_PROOF_TIMEOUT) \
	  checks/mutant_proof/survivor_105.py $(MUTANT_PROOF)/survivor_105
	@python3 checks/mutant_proof/prove.py $(PARSE_MITER) --timeout $(MUTANT_PROOF_TIMEOUT) \
	  checks/mutant_proof/survivor_95.py $(MUTANT_PROOF)/survivor_95
	@for edit in tests/cases/mutant_proof/*.py; do \
	  name=$$(basename $$edit .py); \
	  case $$name in \
	    drain_*) miter="$(DRAIN_MITER)" ;; \
	    parse_*) miter="$(PARSE_MITER)" ;; \
	    *) echo "FAIL: no miter for $$edit"; exit 1 ;; \
	  esac; \
	  python3 checks/mutant_proof/prove.py $$miter --timeout $(MUTANT_PROOF_TIMEOUT) \
	    $$edit $(MUTANT_PROOF)/$$name; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "Rejected as expected: $$edit"; \
	  elif [ $$status -eq 0 ]; then \
	    echo "FAIL: the proof passed $$edit"; exit 1; \
	  else \
	    echo "FAIL: the proof gave no verdict on $$edit (exit $$status)"; exit 1; \
	  fi; \
	done
