# Read after the functional constraints: drain_valid loses its output
# delay, so the port is a data endpoint without a bound
# Expected: FAIL: 1 unconstrained endpoints

unset_output_delay -clock core_clk [get_ports drain_valid]
