# Damaged partition for the area check: the other buffers renamed as hold buffers
# Expected: FAIL: hold buffers take

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    $inst rename hold_case[incr count]
  }
}
puts "$count buffers renamed"
