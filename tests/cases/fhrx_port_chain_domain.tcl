# Damaged placement for the floorplan check: the heads of chains 0 and 3
# swapped, so that chain 0 runs from core_clk into rx_clk registers
# Expected: FAIL: chain 0 on core_clk holds

set block [ord::get_db_block]
set chains [scan_trace_chains $block]
set core_head [lindex [dict get $chains 0] 0 0]
set rx_head [lindex [dict get $chains 3] 0 0]
set core_in [[$core_head findITerm SI] getNet]
set rx_in [[$rx_head findITerm SI] getNet]
[$core_head findITerm SI] disconnect
[$rx_head findITerm SI] disconnect
[$core_head findITerm SI] connect $rx_in
[$rx_head findITerm SI] connect $core_in
