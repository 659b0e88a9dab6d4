# Pin sides of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each MAC stream, its clock and its reset level with their partition, half
# a micron inside its edges so that no pin straddles them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fhrx_port" && [regexp {^u_port([0-9]+)$} [$inst getName] -> port]} {
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu + 0.5}]
    set top [expr {double([$box yMax]) / $dbu - 0.5}]
    set_io_pin_constraint -region left:$bottom-$top -pin_names [list mac${port}_* rx_clk$port rx_rst_n$port]
  }
}

# The drain and report streams face the L1 engines on the east
set_io_pin_constraint -region right:* -pin_names {drain_* rpt_*}

# The register slave and its clock on the north
set_io_pin_constraint -region top:* -pin_names {s_axil_* cfg_clk_out cfg_rst_n}

# Symbol timing, the core clock and test on the south
# The clock pins sit in the middle of the edge. From a corner, the tree's
# longest branch ran 1,000 um to the far corner, and every other branch was
# delayed to match it.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$middle - 10}]-[expr {$middle + 10}] -pin_names {core_clk scan_clk}
set_io_pin_constraint -region bottom:* -pin_names {sym_* core_rst_n scan_en scan_mode scan_in* scan_out*}
