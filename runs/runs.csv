run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-20-port-place,fhrx_port,placement,-0.039,-0.657,0.011,0.0999,,3892
2026-12-20-port-place (core sized on plain flops),fhrx_port,placement,-0.035,-0.501,0.012,0.0986,,3888
2026-12-20-top-place,fhrx,placement,-0.021,-0.085,0.011,0.0987,,12936
2026-12-20-place-abstract (pins packed),fhrx_port,placement,0.053,0.000,-0.006,0.0986,,3705
2026-12-20-place-abstract,fhrx_port,placement,0.055,0.000,-0.006,0.0999,,3706
2026-12-20-place-abstract (first run on the abstract),fhrx,placement,-0.057,-0.081,0.037,0.0998,,10097
2026-12-20-place-abstract (full-width fences),fhrx,placement,-1.352,-891.069,0.019,0.0949,,13106
2026-12-20-place-abstract (spine and pair fences),fhrx,placement,-0.866,-148.508,0.025,0.0958,,12232
2026-12-20-place-abstract (spine and pair fences with repair),fhrx,placement,-0.205,-13.598,0.023,0.0958,,13018
2026-12-20-place-abstract (tracker fenced east),fhrx,placement,-0.679,-8.554,0.034,0.0990,,10642
2026-12-20-place-abstract (macro halo only),fhrx,placement,-0.046,-0.072,0.035,0.0985,,9956
2026-12-20-place-abstract (edge strips),fhrx,placement,-0.013,-0.013,0.020,0.0955,,9958
2026-12-20-place-abstract,fhrx,placement,0.064,0.000,0.020,0.0968,,9888
2026-12-20-port-route,fhrx_port,route,0.081,0.000,0.011,0,0,3999
2026-12-20-top-route (clock pins in the corner; at the clock tree),fhrx,clock tree,-0.207,,,,,
2026-12-20-top-route (clock pins in the middle; divider at the root),fhrx,route,0.061,0.000,0.011,0,0,11128
2026-12-20-top-route (test clock muxes rehung),fhrx,route,0.054,0.000,0.011,0,0,11264
2026-12-20-port-route2,fhrx_port,route,0.107,0.000,0.012,0,0,3994
2026-12-20-top-route (skew schedule; scan by clock gate),fhrx,route,0.046,0.000,0.011,0,0,10924
2026-12-20-flat (both levels; shift FF hold at two scan ports),fhrx,flat,0.046,0.000,-0.021,,,
2026-12-20-top-route-eco (partition clock pins delayed; SRAM clock ECO),fhrx,route,0.046,0.000,0.010,1,0,10832
2026-12-20-flat (seventh top run; both levels),fhrx,flat,0.034,0.000,0.010,,,
2026-12-21-cfg-balance-trials (1: divider at the cfg_clk registers; hand-built tree),fhrx,clock tree,0.068,0.000,0.010,,,
2026-12-21-cfg-balance-trials (2: divider at the cfg_clk registers; tree builder on cfg_clk alone),fhrx,clock tree,0.046,0.000,0.010,,,
2026-12-21-cfg-balance-trials (3: divider loop beside the core_clk mux),fhrx,clock tree,-2.269,-440.619,-0.944,,,
2026-12-21-top-route-scan-grid (scan ends plain; divider out of scan; denser M5, M8, M9 straps),fhrx,route,0.006,0.000,0.011,0,0,10796
2026-12-21-top-input-eco (sym_* hold buffers to LVT; sign-off slack run),fhrx,route ECO,0.045,0.000,0.010,0,0,10796
2026-12-21-signoff-clean (repair targets inside the limits; partition chains end plain),fhrx_port,signoff,0.065,0.000,0.011,,0,4004
2026-12-21-signoff-clean (sym branch SLVT; divider repeaters; core_clk mux held; electrical fails on the scan_mode net),fhrx,signoff,0.029,0.000,0.011,,0,10374
2026-12-22-release (release check of b8d8925; partition layout unchanged),fhrx_port,signoff,0.065,0.000,0.011,,0,4004
2026-12-22-release (release check of b8d8925; arbiter chain retune and case net slew repair; SIGNOFF PASS),fhrx,signoff,0.022,0.000,0.011,,0,10369
2026-12-22-rtl-mends (new layout from the mended RTL; SIGNOFF PASS after the crossing list named the marker decode),fhrx_port,signoff,0.101,0.000,0.011,,0,3989
2026-12-22-rtl-mends (new layout from the mended RTL; own checks miss core_clk insertion and the tracker group),fhrx,signoff,0.044,0.000,0.010,,0,10285
2026-12-23-clock-closure (output buffers beside their pins; tree unchanged; SIGNOFF PASS),fhrx_port,signoff,0.118,0.000,0.012,,0,3986
2026-12-23-clock-closure (divider branch buffer; cfg_clk tree rebuilt; SIGNOFF PASS; every own check passes),fhrx,signoff,0.020,0.000,0.010,,0,10404
2026-12-24-clock-slew (clock slew repair; SIGNOFF PASS; flat timing misses clock-path slew 81.1 ps at one pin at SS, skew 101.7 ps and FF hold -9.0 ps),fhrx,signoff,0.051,0.000,0.010,,0,10309
