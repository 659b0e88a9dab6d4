# Before the floorplan of the port partition
source flow/common/dont_use.tcl
source flow/common/floorplan_size.tcl
