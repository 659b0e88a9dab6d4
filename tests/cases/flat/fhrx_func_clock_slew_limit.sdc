# Read after the functional constraints: the limit on clock paths tightened
# from 80 to 40 ps, below the slew of the tree's pins, so that clock pins
# stand over their limit
# Expected: FAIL: max slew

set_max_transition -clock_path 40 [all_clocks]
