# After the clock tree of the port partition

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can only find once the tree stands. Read it again with the tree
# marked as built. The flow scripts have unset SDC_FILE by this stage, so the
# path comes under a name of our own, and the old port delays are removed
# first so that none is left without its reference pin.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Output buffers beside their pins
# Each output leaves the partition through the buffer that port buffering
# put at its pin, and global placement may pull that buffer toward its
# logic. In the layout of runs/2026-12-22-rtl-mends.rst the buffers of
# cfg_ack and of four cfg_rdata bits stood about 30 um inside their pins.
# The timing views lump that wire into the load, and the fast view gave
# the clock to output of cfg_ack at u_port0 10.8 ps later than flat timing
# did, against a bound of 8.8 ps. A buffer that drives an output port alone
# and stands more than 10 um from its pin goes back beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "output buffers: [$bterm getName] has no pin shape"
  }
  set box [$driver getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($center_x - $pin_x) + abs($center_y - $pin_y) <= 10 * $dbu} {
    continue
  }
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $driver setLocation $x $y
  incr moved
}
puts "output buffers: $moved moved beside their pins"
detailed_placement
estimate_parasitics -placement

# Skew schedule, built on the tree and recorded planned against achieved
source flow/common/skew_schedule.tcl
apply_skew_schedule fhrx_port
report_skew_schedule fhrx_port $::env(REPORTS_DIR)/skew_schedule.csv
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement
