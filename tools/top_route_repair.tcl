# Repair on extracted wires after detailed routing at the top, run by the
# flow scripts as their POST_DETAIL_ROUTE_TCL hook: the SRAM clock pins, the
# bank arbiter and the tracker bitmap chains retuned on the routed database,
# then the partition's repair, with a hold reserve at the ports, the port
# buffers that repair took out, and last the slew of the nets behind
# scan_mode and scan_en

# Scheduled clock ECO: SRAM clock pins, bank arbiter and tracker bitmap chains
set_propagated_clock [all_clocks]
source flow/common/skew_schedule.tcl
source flow/fhrx/sram_clock_eco.tcl
retune_sram_clocks

# Port hold reserve
#
# The flow's sessions hold both corners, so each port budget counts from the
# register that is nearest the mean clock arrival at both at once. Sign-off
# loads one corner a session and takes the register nearest the mean at that
# corner. In the top's first whole sign-off run the two were 15.4 ps apart
# at FF in shift mode: a hold path from scan_in[35] had +10.6 ps here and
# -4.8 ps there. While this hook reads the constraints, every minimum port
# delay that counts from a reference register moves by the reserve against
# hold: inputs change earlier, and outputs must hold longer. Budgets without
# a reference register, such as those of the rx_clk ports, which have no
# register at the top, read the same in both and keep their value. The
# constraints themselves, which sign-off reads, are unchanged.

set ::port_hold_reserve 15

rename set_input_delay ::port_reserve_set_input_delay
rename set_output_delay ::port_reserve_set_output_delay

proc port_reserve_args {args sign} {
  set at [lsearch -exact $args -min]
  if {$at >= 0 && [lsearch -exact $args -reference_pin] >= 0} {
    set value [lindex $args $at+1]
    if {![string is double -strict $value]} {
      error "port hold reserve: can't read the minimum delay in '$args'"
    }
    lset args $at+1 [expr {$value + $sign * $::port_hold_reserve}]
  }
  return $args
}

proc set_input_delay {args} {
  ::port_reserve_set_input_delay {*}[port_reserve_args $args -1]
}

proc set_output_delay {args} {
  ::port_reserve_set_output_delay {*}[port_reserve_args $args 1]
}

source tools/route_repair.tcl

# Port buffers, after the last repair
source flow/fhrx/port_buffers.tcl
mend_port_buffers

# Slew of the nets behind the constant test inputs, with their case analysis
# lifted for the repair and set back after it
source flow/fhrx/case_net_repair.tcl
repair_case_held_nets {scan_mode 0 scan_en 0}
