# Equivalence of the placed port partition against its RTL, with eqcheck.
# This file is read before flow/flow.mk, so the flow's paths appear in
# recipes only.

EQUIVALENCE_EXE := eqcheck
EQUIVALENCE_THREADS := 4

.PHONY: port-equivalence port-equivalence-case port-equivalence-inputs

# Inputs: the placed netlist written by laypnr, a copy of it without the scan
# outputs, and the reference written by gatesyn from the RTL
PORT_NETLIST = $(PORT)/fhrx_port_placed.v
PORT_EQUIVALENCE = $(PORT)/equivalence

port-equivalence-inputs:
	@$(MAKE) --no-print-directory $(PORT_RESULTS)/3_place.odb
	@rm -rf $(PORT_EQUIVALENCE)
	@mkdir -p $(PORT_EQUIVALENCE)/in
	@DATABASE=$(PORT_RESULTS)/3_place.odb NETLIST_FILE=$(PORT_NETLIST) \
	  $(LAYOUT_EXE) -no_init -exit flow/common/write_netlist.tcl >$(PORT_EQUIVALENCE)/netlist.log 2>&1 \
	  || { tail -20 $(PORT_EQUIVALENCE)/netlist.log; exit 1; }
	@python3 tools/remove_ports.py $(PORT_NETLIST) $(PORT_EQUIVALENCE)/in/placed.v scan_out
	@$(SYNTHESIS_EXE) ref --top fhrx_port $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --ignore-assertions --threads $(EQUIVALENCE_THREADS) --findings $(PORT_EQUIVALENCE)/in/reference.findings \
	  -o $(PORT_EQUIVALENCE)/in/reference.v $(PORT_RTL) >$(PORT_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $(PORT_EQUIVALENCE)/reference.log; exit 1; }
	@{ cat tools/eqcheck_job.yaml; \
	  echo "liberty_files: [$$(echo $(strip $(SLOW_LIBS)) | sed 's/ /, /g')]"; \
	  echo "hints: ['$$(realpath $(PORT)/synth/stages)']"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	} >$(PORT_EQUIVALENCE)/job.yaml

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one level below. Only
# exit 0 is a proof. A fault can also end as 2, with no answer.
port-equivalence: port-equivalence-inputs
	@(cd $$(realpath $(PORT_EQUIVALENCE)) && $(EQUIVALENCE_EXE) --config job.yaml) >$(PORT_EQUIVALENCE)/eqcheck.out 2>&1; \
	  status=$$?; \
	  sed -n 's/^.*\] Verdict: /Verdict: /p' $(PORT_EQUIVALENCE)/eqcheck.out; \
	  [ $$status -eq 0 ] || { echo "FAIL: the placed netlist of fhrx_port is not proved equal to its RTL (exit $$status)"; exit 1; }
	@$(run_equivalence_cases)

# Each damaged copy that a script in tests/cases writes must be rejected with
# a difference (exit 1). No answer or a refused input fails the case.
define run_equivalence_cases
for case in tests/cases/fhrx_port_netlist_*.py; do \
  folder=$(PORT)/equivalence_$$(basename $$case .py); \
  rm -rf $$folder; \
  mkdir -p $$folder/in; \
  cp $(PORT_EQUIVALENCE)/job.yaml $$folder; \
  cp $(PORT_EQUIVALENCE)/in/reference.v $(PORT_EQUIVALENCE)/in/reference.v.boxes $$folder/in; \
  python3 $$case $(PORT_EQUIVALENCE)/in/placed.v $$folder/in/placed.v || exit 1; \
  (cd $$(realpath $$folder) && $(EQUIVALENCE_EXE) --config job.yaml) >$$folder/eqcheck.out 2>&1; \
  status=$$?; \
  sed -n 's/^.*\] Verdict: /Verdict: /p' $$folder/eqcheck.out; \
  if [ $$status -eq 1 ]; then \
    echo "Rejected as expected: $$case"; \
  elif [ $$status -eq 0 ]; then \
    echo "FAIL: the equivalence check passed $$case"; exit 1; \
  else \
    echo "FAIL: the equivalence check gave no verdict on $$case (exit $$status)"; exit 1; \
  fi; \
done
endef

port-equivalence-case: port-equivalence-inputs
	@$(run_equivalence_cases)
