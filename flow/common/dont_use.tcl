# The floorplan stage repairs timing before any stage of the flow scripts has
# barred cells, and would move registers to other Vt. Bar them here first.
set_dont_use $::env(DONT_USE_CELLS)
