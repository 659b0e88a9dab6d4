run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-20-port-place,fhrx_port,placement,-0.039,-0.657,0.011,0.0999,,3892
2026-12-20-port-place (core sized on plain flops),fhrx_port,placement,-0.035,-0.501,0.012,0.0986,,3888
2026-12-20-top-place,fhrx,placement,-0.021,-0.085,0.011,0.0987,,12936
