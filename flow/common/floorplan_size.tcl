# Core size from the synthesized netlist
#
# The scan swap after the floorplan turns most registers into larger scan
# flops. So that the utilization target holds for the cells that will stand
# in the core, each register that will be swapped counts here at its scan
# twin's area, and the die and core are given by size. This replaces the
# flow's own sizing from CORE_UTILIZATION, which would count the plain flops.

source flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set synchronizers [scan_synchronizer_prefixes $block]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::scan_twins $name] && ![scan_is_synchronizer [scan_plain_name $inst] $synchronizers]} {
    set master [$db findMaster [dict get $::scan_twins $name]]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set height [expr {sqrt($area / $utilization * $aspect)}]
set rows [expr {int(ceil($height / $row_height))}]
set sites [expr {int(ceil($area / $utilization / ($rows * $row_height) / $site_width))}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)
puts [format "Core for %.1f um2 of cells with scan flops: %d rows of %d sites, %.3f x %.3f um, %.1f%% utilization" \
  $area $rows $sites $width $height [expr {100 * $area / ($width * $height)}]]
