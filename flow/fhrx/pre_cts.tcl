# Before the clock tree of the top

# cfg_clk divider
# The tree builder would clock the divider like any register, near the end
# of the core_clk tree, and the cfg_clk tree behind it would then end about
# 460 ps after core_clk's registers. The divider stays out of the tree and
# is clocked from its root afterwards, as the plan's clocking has it.
set block [ord::get_db_block]
set ::divider_clock [[$block findInst {u_clocks.divider_q$_DFF_P_}] findITerm CLK]
$::divider_clock disconnect
