# Damaged partition for the area check: every RVT cell swapped for its SLVT twin
# Expected: FAIL: SLVT share

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
    incr count
  }
}
puts "$count cells swapped"
