# Damaged partition for the area check: the core cut to three quarters of its width
# Expected: FAIL: utilization

set block [ord::get_db_block]
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [expr {[$core xMin] + 3 * [$core dx] / 4}] [$core yMax]
$block setCoreArea $smaller
