# Abstract of a level for its parent: LEF and a timing view at one corner
# Each corner's view is written in a session of its own. With several
# corners loaded, every view gets the slow corner's clock-to-output, which
# hides hold misses at the parent.

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# A routed level is timed on its extracted wires through its built tree, so
# the view carries the tree's insertion delay.
set routed [info exists ::env(SPEF_FILE)]
if {$routed} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
}

# The timing model adds a port's driving cell to every arc from that port,
# the clock ports included, and the parent then counts its own driver twice.
# Drop the drivers while the SDC is read.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# scan_en is held low in the functional mode, but the parent's shift mode
# times it, so its checks stay in the view.
unset_case_analysis [get_ports scan_en]

# The reset pins get no checks in the view, as in the stand-in. The parent
# bounds its reset ports without a clock, and a check on a pin that only
# unclocked paths reach counts there as an unconstrained endpoint. The
# release is still bounded in here, from the pin to the synchronizers.
set_false_path -from [get_ports *rst_n*]

if {!$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model $::env(LIB_FILE)
if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
