# The functional constraints with drain_valid's output delay taken off, so
# that the port is a data endpoint without a bound: the flow check must
# count it as unconstrained
source constraints/fhrx_func.sdc
unset_output_delay -clock core_clk [get_ports drain_valid]
