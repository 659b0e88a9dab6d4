# Synthesis of one level at the slow corner with gatesyn

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library, LVT, sets the units. Every Vt given is mixed.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# Registers
# Keep every register of the source under its own name and polarity, so that
# the sign-off comparison against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Sources and constraints
# Modules listed in SYNTH_BLACKBOXES are hardened apart and stay instances.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also those whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist $netlist
