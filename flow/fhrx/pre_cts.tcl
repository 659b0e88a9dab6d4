# Before the clock tree of the top

# cfg_clk divider
# The tree builder would clock the divider like any register, near the end
# of the core_clk tree, and the cfg_clk tree behind it would then end about
# 460 ps after core_clk's registers. The divider stays out of the tree and
# is clocked from its root afterwards, as the plan's clocking has it.
set block [ord::get_db_block]
set ::divider_clock [[$block findInst {u_clocks.divider_q$_DFF_P_}] findITerm CLK]
$::divider_clock disconnect

# core_clk test clock mux
# The tree builder moves the mux that roots the core_clk tree. Up to the
# fourth whole run it stood at (235.3, 189.8), and core_clk reached the
# registers 505 ps after the pin on average at SS. After the repair targets
# changed, it went to (162.5, 291.1), 300 um from the pin, and the mean rose
# to 568 ps. It is fixed at the earlier place.
set core_mux [$block findInst u_clocks.u_core_clock_mux.u_mux]
set dbu [$block getDbUnitsPerMicron]
$core_mux setOrient MX
$core_mux setLocation [expr {round(235.278 * $dbu)}] [expr {round(189.81 * $dbu)}]
$core_mux setPlacementStatus FIRM
