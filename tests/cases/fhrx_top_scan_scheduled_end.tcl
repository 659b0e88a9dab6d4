# Damaged placement for the top's floorplan check: the last register of
# scan chain 34 renamed into the bank arbiter group, whose clock the skew
# schedule delays, so that the chain ends on a scheduled register
# Expected: FAIL: chain 34 has the scheduled register

set block [ord::get_db_block]
set chains [scan_trace_chains $block]
set last [lindex [dict get $chains 34] 0 end]
$last rename "u_xbar.bank_damaged_end"
