# Functional constraints with the flow's repair targets
source constraints/fhrx_func.sdc
source flow/common/repair_limits.sdc
