# Partitions and grid banks, placed by query

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros snap down to the site width across and to the 2.16 um macro pitch
# upright, where rows and M4 tracks meet
proc macro_x {x} {
  global core_left
  expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}
}
proc macro_y {y} {
  expr {floor($y / 2.16 + 1e-6) * 2.16}
}

set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fhrx_port" && [regexp {^u_port([0-9]+)$} $name -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq "fakeram7_2048x39" && [regexp {^u_bank([0-9]+)\.u_ram$} $name -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $partitions] != 8 || [dict size $banks] != 16} {
  utl::error FLW 901 "Found [dict size $partitions] partitions and [dict size $banks] banks, not 8 and 16."
}

# Partition column
# Port 0 at the north. The core is exactly as tall as the stack.
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set channel [expr {($core_top - $core_bottom - 8 * $partition_height) / 7}]
set column_left [macro_x [expr {$core_left + $::env(WEST_STRIP)}]]
dict for {index inst} $partitions {
  set y [expr {$core_top - ($index + 1) * $partition_height - $index * $channel}]
  place_macro -macro_name [$inst getName] -location [list $column_left [macro_y [expr {$y + 0.01}]]] -orientation R0
}

# Bank field
# Banks 2j and 2j + 1 form pair j, pairs 0 to 3 in the north row and 4 to 7
# in the south row, west to east. The west bank of a pair is mirrored (MY)
# so that the pins of both face the channel between them. Three equal bands
# of logic lie south of, between and north of the two rows.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $::env(PAIR_CHANNEL)}]
set band [expr {($core_top - $core_bottom - 2 * $bank_height) / 3}]
set field_left [expr {$column_left + $partition_width + $::env(SPINE_WIDTH)}]
for {set pair 0} {$pair < 8} {incr pair} {
  set column [expr {$pair % 4}]
  set y [macro_y [expr {$pair < 4 ? $core_bottom + 2 * $band + $bank_height : $core_bottom + $band}]]
  set x [expr {$field_left + $column * ($pair_width + $::env(PAIR_GAP))}]
  set west [dict get $banks [expr {2 * $pair}]]
  set east [dict get $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list [macro_x $x] $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [macro_x [expr {$x + $bank_width + $::env(PAIR_CHANNEL)}]] $y] \
    -orientation R0
}
