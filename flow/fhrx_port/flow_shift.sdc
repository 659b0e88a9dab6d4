# Shift mode constraints with the flow's repair targets
source constraints/fhrx_port_shift.sdc
source flow/common/repair_limits.sdc
