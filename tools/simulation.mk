# Simulation checks with poppy: a scan shift through the chains of the placed
# partition and of the top, the top's control outputs and partition
# registers in four states after reset, and the partition registers after
# reset from random starts in two states. This file is read before
# flow/flow.mk, so the flow's paths appear in recipes only.

SIMULATION_EXE := poppy
SIMULATION_THREADS := 2
SIMULATION = $(SIMULATION_EXE) sim --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --seed 1 -nospecify

.PHONY: port-scan-sim top-scan-sim four-state random-start

# Kit cell models under every threshold flavor, for the netlist and for the
# RTL's clock wrappers
SIMULATION_CELLS = $(BUILD)/simulation/cells.v

$(SIMULATION_CELLS): tests/cell_models.py
	@python3 tests/cell_models.py $(ASAP7_DIR)/verilog/stdcell $@ >/dev/null

# Scan shift of the placed partition
# The chain lengths come from the floorplan check's record of the stitch, so
# the database is read as it stands and never rebuilt here.
SCAN_SIM = $(BUILD)/scan_sim

# $(call scan_shift,FOLDER) traces the chains of FOLDER/fhrx_port_placed.v and
# shifts them in the simulator, with the log in FOLDER/sim.log
define scan_shift
python3 tests/scan/scan_chains.py $(1)/fhrx_port_placed.v $(PORT)/check_floorplan.log $(1)/chains.svh \
  >$(1)/chains.txt 2>&1 && \
$(SIMULATION) --top scan_shift_tb -I $(1) $(SIMULATION_CELLS) $(1)/fhrx_port_placed.v \
  tests/scan/scan_shift_tb.sv >$(1)/sim.log 2>&1
endef

port-scan-sim: $(SIMULATION_CELLS)
	@test -f $(PORT_RESULTS)/3_place.odb || { echo "FAIL: no placed database, run make port-place first"; exit 1; }
	@test $(PORT)/check_floorplan.log -nt $(PORT_RESULTS)/3_place.odb \
	  || { echo "FAIL: no floorplan check of the placed database, run make port-check first"; exit 1; }
	@rm -rf $(SCAN_SIM)
	@mkdir -p $(SCAN_SIM)/case
	@DATABASE=$(PORT_RESULTS)/3_place.odb NETLIST_FILE=$(SCAN_SIM)/fhrx_port_placed.v \
	  $(LAYOUT_EXE) -no_init -exit -threads $(SIMULATION_THREADS) flow/common/write_netlist.tcl \
	  >$(SCAN_SIM)/netlist.log 2>&1 || { tail -20 $(SCAN_SIM)/netlist.log; exit 1; }
	@$(call scan_shift,$(SCAN_SIM)); \
	  status=$$?; \
	  cat $(SCAN_SIM)/chains.txt; \
	  grep -h -e '^chain' -e '^SCAN SHIFT' -e '^ERROR' $(SCAN_SIM)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_SIM)/sim.log \
	    || { echo "FAIL: scan shift of the placed fhrx_port"; exit 1; }
	@python3 tests/cases/fhrx_port_scan_link.py $(SCAN_SIM)/fhrx_port_placed.v $(SCAN_SIM)/case/fhrx_port_placed.v
	@$(call scan_shift,$(SCAN_SIM)/case); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: the scan shift passed tests/cases/fhrx_port_scan_link.py"; exit 1; \
	  elif ! grep -q '^SCAN SHIFT FAIL' $(SCAN_SIM)/case/sim.log; then \
	    cat $(SCAN_SIM)/case/chains.txt; tail -5 $(SCAN_SIM)/case/sim.log; \
	    echo "FAIL: the scan shift did not run on tests/cases/fhrx_port_scan_link.py"; exit 1; \
	  else \
	    grep -h -e '^chain ' -e '^ *1 ' $(SCAN_SIM)/case/chains.txt; \
	    grep -h '^ERROR' $(SCAN_SIM)/case/sim.log; \
	    echo "Rejected as expected: tests/cases/fhrx_port_scan_link.py"; \
	  fi

# Scan shift of the top
# The top's netlist runs with the routed partition's netlist in all eight
# places and the banks' model, so that every chain goes from the top's
# scan_in port to its scan_out port. Its own chains take their lengths from
# the top's floorplan check, and the partition's chains from the partition's.
# TOP_SCAN_DATABASE may name the routed 6_final.odb instead.
SCAN_SIM_TOP = $(BUILD)/scan_sim_top
TOP_SCAN_DATABASE ?= $(TOP_RESULTS)/3_place.odb
TOP_SCAN_RECORD ?= $(TOP)/check_floorplan.log
PORT_SCAN_RECORD ?= $(PORT)/check_floorplan.log
PORT_SCAN_NETLIST ?= $(PORT_FINAL)/fhrx_port.v

# With the kit's models as they are, a whole shift of the top had not ended
# after 35 minutes. tests/scan/shift_cells.py writes a copy without the
# specify blocks, the gates that feed only the timing checks and the
# assignments that tie the delayed_* nets. Every cell gave the same outputs
# as the kit's in a random comparison with clock and data changed apart, and
# the partition's whole shift took 1.3 s with it against 195 s. Note that a
# clock and data change in the same time step can resolve the other way,
# because the copy has fewer zero-delay steps inside each cell.
SHIFT_CELLS = $(SCAN_SIM_TOP)/cells.v

# $(call top_scan_shift,FOLDER) traces the chains of FOLDER/fhrx.v through
# the partitions and shifts them, with the log in FOLDER/sim.log
define top_scan_shift
python3 tests/scan/scan_chains.py $(1)/fhrx.v $(TOP_SCAN_RECORD) $(1)/chains.svh \
  --block fhrx_port $(PORT_SCAN_NETLIST) $(PORT_SCAN_RECORD) >$(1)/chains.txt 2>&1 && \
$(SIMULATION) --top top_scan_shift_tb -I $(1) $(SHIFT_CELLS) tb/fakeram7_2048x39.sv \
  $(PORT_SCAN_NETLIST) $(1)/fhrx.v tests/scan/top_scan_shift_tb.sv >$(1)/sim.log 2>&1
endef

top-scan-sim: $(SIMULATION_CELLS)
	@test -f $(TOP_SCAN_DATABASE) || { echo "FAIL: no database $(TOP_SCAN_DATABASE), run make top-place first"; exit 1; }
	@test $(TOP_SCAN_RECORD) -nt $(TOP_RESULTS)/3_place.odb \
	  || { echo "FAIL: no floorplan check of the placed top in $(TOP_SCAN_RECORD), run make top-check first"; exit 1; }
	@test $(PORT_SCAN_RECORD) -nt $(PORT_RESULTS)/3_place.odb \
	  || { echo "FAIL: no floorplan check of the placed fhrx_port in $(PORT_SCAN_RECORD), run make port-check first"; exit 1; }
	@test $(PORT_SCAN_NETLIST) -nt $(PORT_RESULTS)/3_place.odb \
	  || { echo "FAIL: no netlist of the routed fhrx_port in $(PORT_SCAN_NETLIST), run make port-views first"; exit 1; }
	@rm -rf $(SCAN_SIM_TOP)
	@mkdir -p $(SCAN_SIM_TOP)/case
	@python3 tests/scan/shift_cells.py $(SIMULATION_CELLS) $(SHIFT_CELLS)
	@DATABASE=$(TOP_SCAN_DATABASE) NETLIST_FILE=$(SCAN_SIM_TOP)/fhrx.v \
	  $(LAYOUT_EXE) -no_init -exit -threads $(SIMULATION_THREADS) flow/common/write_netlist.tcl \
	  >$(SCAN_SIM_TOP)/netlist.log 2>&1 || { tail -20 $(SCAN_SIM_TOP)/netlist.log; exit 1; }
	@$(call top_scan_shift,$(SCAN_SIM_TOP)); \
	  status=$$?; \
	  cat $(SCAN_SIM_TOP)/chains.txt; \
	  grep -h -e '^chain' -e '^SCAN SHIFT' -e '^ERROR' $(SCAN_SIM_TOP)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_SIM_TOP)/sim.log \
	    || { echo "FAIL: scan shift of fhrx"; exit 1; }
	@python3 tests/cases/fhrx_top_scan_link.py $(SCAN_SIM_TOP)/fhrx.v $(SCAN_SIM_TOP)/case/fhrx.v
	@$(call top_scan_shift,$(SCAN_SIM_TOP)/case); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: the scan shift passed tests/cases/fhrx_top_scan_link.py"; exit 1; \
	  elif ! grep -q '^SCAN SHIFT FAIL' $(SCAN_SIM_TOP)/case/sim.log; then \
	    cat $(SCAN_SIM_TOP)/case/chains.txt; tail -5 $(SCAN_SIM_TOP)/case/sim.log; \
	    echo "FAIL: the scan shift did not run on tests/cases/fhrx_top_scan_link.py"; exit 1; \
	  else \
	    grep -h -e '^chain ' -e '^ *33 ' $(SCAN_SIM_TOP)/case/chains.txt; \
	    grep -h '^ERROR' $(SCAN_SIM_TOP)/case/sim.log; \
	    echo "Rejected as expected: tests/cases/fhrx_top_scan_link.py"; \
	  fi

# Four-state check of the top RTL
FOUR_STATE = $(BUILD)/four_state

# $(call four_state,RTL_FOLDER,LOG), packages first. The damaged copy is
# written by the recipe itself, so the sources are listed by the shell.
define four_state
$(SIMULATION) --top fhrx_x_tb $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$') \
  tb/fakeram7_2048x39.sv $(SIMULATION_CELLS) tests/four_state/fhrx_x_tb.sv >$(2) 2>&1
endef

four-state: $(SIMULATION_CELLS)
	@mkdir -p $(FOUR_STATE)
	@$(call four_state,rtl,$(FOUR_STATE)/sim.log); \
	  status=$$?; \
	  grep -h -e '^read of' -e '^drain:' -e '^FOUR STATE' -e '^ERROR' $(FOUR_STATE)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^FOUR STATE PASS' $(FOUR_STATE)/sim.log \
	    || { echo "FAIL: unknown control outputs of fhrx after reset"; exit 1; }
	@tests/cases/fhrx_x_reset.sh rtl $(FOUR_STATE)/case/rtl
	@$(call four_state,$(FOUR_STATE)/case/rtl,$(FOUR_STATE)/case/sim.log); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: the four-state check passed tests/cases/fhrx_x_reset.sh"; exit 1; \
	  elif ! grep -q '^FOUR STATE FAIL' $(FOUR_STATE)/case/sim.log; then \
	    tail -5 $(FOUR_STATE)/case/sim.log; \
	    echo "FAIL: the four-state check did not run on tests/cases/fhrx_x_reset.sh"; exit 1; \
	  else \
	    grep -h '^ERROR' $(FOUR_STATE)/case/sim.log; \
	    echo "Rejected as expected: tests/cases/fhrx_x_reset.sh"; \
	  fi
	@tests/cases/fhrx_x_power_up.sh rtl $(FOUR_STATE)/power_up/rtl
	@$(call four_state,$(FOUR_STATE)/power_up/rtl,$(FOUR_STATE)/power_up/sim.log); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: the four-state check passed tests/cases/fhrx_x_power_up.sh"; exit 1; \
	  elif ! grep -q '^FOUR STATE FAIL' $(FOUR_STATE)/power_up/sim.log; then \
	    tail -5 $(FOUR_STATE)/power_up/sim.log; \
	    echo "FAIL: the four-state check did not run on tests/cases/fhrx_x_power_up.sh"; exit 1; \
	  else \
	    grep -h '^ERROR' $(FOUR_STATE)/power_up/sim.log; \
	    echo "Rejected as expected: tests/cases/fhrx_x_power_up.sh"; \
	  fi

# Random-start check of the top RTL: the four-state bench's bring-up and
# partition register reads, with fhrx in two states from each of eight
# random starts. A flop whose reset is lost powers up at 1 in some of them
# and can then reach a register that the bench reads. Every start must pass;
# the damaged RTL must fail in at least one, and every run must end in a
# result line.
RANDOM_START = $(BUILD)/random_start
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8

# $(call random_start,RTL_FOLDER,FOLDER) runs every start, with the log of
# start N in FOLDER/N.log, and writes one line a start to FOLDER/summary.txt:
# the start, the exit status and the result line.
define random_start
rm -f $(2)/summary.txt; \
for start in $(RANDOM_START_SEEDS); do \
  $(SIMULATION) --two-state=random:$$start --two-state-module fhrx --top fhrx_x_tb \
    $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$') \
    tb/fakeram7_2048x39.sv $(SIMULATION_CELLS) tests/four_state/fhrx_x_tb.sv +random_start \
    >$(2)/$$start.log 2>&1; \
  status=$$?; \
  echo "start $$start: exit $$status, $$(grep -h '^RANDOM START' $(2)/$$start.log || echo 'no result line')" \
    >>$(2)/summary.txt; \
done
endef

random-start: $(SIMULATION_CELLS)
	@rm -rf $(RANDOM_START)
	@mkdir -p $(RANDOM_START)/case
	@$(call random_start,rtl,$(RANDOM_START)); \
	  cat $(RANDOM_START)/summary.txt; \
	  grep -h '^ERROR' $(RANDOM_START)/*.log; \
	  passed=$$(grep -c ': exit 0, RANDOM START PASS' $(RANDOM_START)/summary.txt); \
	  [ "$$passed" -eq $(words $(RANDOM_START_SEEDS)) ] \
	    || { echo "FAIL: partition registers of fhrx not at their reset values from $$(( $(words $(RANDOM_START_SEEDS)) - passed )) random starts"; exit 1; }
	@tests/cases/fhrx_lost_counter_reset.sh rtl $(RANDOM_START)/case/rtl
	@$(call random_start,$(RANDOM_START)/case/rtl,$(RANDOM_START)/case); \
	  cat $(RANDOM_START)/case/summary.txt; \
	  if grep -q 'no result line' $(RANDOM_START)/case/summary.txt; then \
	    echo "FAIL: the random-start check did not run on tests/cases/fhrx_lost_counter_reset.sh"; exit 1; \
	  elif ! grep -q ': exit 1, RANDOM START FAIL' $(RANDOM_START)/case/summary.txt; then \
	    echo "FAIL: the random-start check passed tests/cases/fhrx_lost_counter_reset.sh"; exit 1; \
	  else \
	    grep -h '^ERROR' $(RANDOM_START)/case/*.log; \
	    echo "Rejected as expected: tests/cases/fhrx_lost_counter_reset.sh"; \
	  fi
