# Outline of the top: as tall as the partition stack, as wide as its columns

source flow/common/dont_use.tcl

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition [$db findMaster fhrx_port]
set bank [$db findMaster fakeram7_2048x39]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set bank_width [expr {double([$bank getWidth]) / $dbu}]

# Height: eight partitions and seven channels, on the 2.16 um macro pitch
set partition_rows [expr {int(round($partition_height / 0.27))}]
set channel_rows [expr {int(ceil($::env(PARTITION_CHANNEL) / 0.27))}]
while {($partition_rows + $channel_rows) % 8} {
  incr channel_rows
}
set height [expr {(8 * $partition_rows + 7 * $channel_rows) * 0.27}]

# Width, in whole sites
set site_width 0.054
set pair_width [expr {2 * $bank_width + $::env(PAIR_CHANNEL)}]
set width [expr {$::env(WEST_STRIP) + $partition_width + $::env(SPINE_WIDTH) + 4 * $pair_width \
  + 3 * $::env(PAIR_GAP) + $::env(EAST_BAND)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Top core %.3f x %.3f um, partitions of %.3f x %.3f um with %.2f um channels" \
  $width $height $partition_width $partition_height [expr {$channel_rows * 0.27}]]
