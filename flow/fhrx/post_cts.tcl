# After the clock tree of the top

# cfg_clk divider, clocked from the root of the core_clk tree: the output
# of the core_clk test clock mux
set block [ord::get_db_block]
set core_mux [$block findInst u_clocks.u_core_clock_mux.u_mux]
set core_root [[$core_mux findITerm Y] getNet]
$::divider_clock connect $core_root

# Test input of the cfg_clk mux
# In shift mode scan_clk reached the cfg_clk mux straight from its port,
# ahead of the core_clk tree, and the 2:1 paths needed hold cells. The mux now takes scan_clk at the root, like the divider. In shift
# mode that net carries scan_clk, and in functional mode the mux ignores the
# input, so the logic is unchanged.
set test_input [[$block findInst u_clocks.u_cfg_clock_mux.u_mux] findITerm B1]
set old_net [$test_input getNet]
$test_input disconnect
$test_input connect $core_root

# Buffers that fed only this input go with it
while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
  set driver [[lindex [$old_net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    break
  }
  set next_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $next_net
}

# Divider branch buffer
# The divider and the cfg_clk mux stand about 130 um from the core_clk mux,
# and the mux drove their wire itself, beside the root of the core_clk
# tree. In the layout of runs/2026-12-22-rtl-mends.rst its output carried
# 18.4 fF with 105.7 ps of slew at SS: the mux took 65.3 ps and the root
# buffer 51.6 ps, and every core_clk register came that much later. A
# buffer beside the mux now takes both pins, so that the mux drives only
# the root and this buffer, and the long wire hangs behind the buffer.
set mux_location [$core_mux getLocation]
set dbu [$block getDbUnitsPerMicron]
set divider_branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
  -load_pins [list [sta::db_to_sta_pin $::divider_clock] [sta::db_to_sta_pin $test_input]] \
  -location [list [expr {double([lindex $mux_location 0]) / $dbu}] [expr {double([lindex $mux_location 1]) / $dbu}]] \
  -buffer_name divider_branch_ -net_name divider_branch_net_]
puts "post_cts: divider branch buffer [get_full_name $divider_branch] beside the core_clk mux"

# Select inverters of the test clock muxes
# The tree builder moves a mux that roots a tree, but not the inverter that
# drives the mux's select input. In the top's first whole sign-off run the
# core_clk mux stood about 195 um from its INVx1, whose wire then had a slew
# of 314 ps at SS against 200. The inverter's input is held in each mode, so
# the flow's repair sees no transition there. Each inverter goes beside its
# mux, and the legalization at the end of this hook places it.
foreach mux [$block getInsts] {
  if {![regexp {^(u_clocks\..*clock_mux)\.u_mux$} [$mux getName] -> wrapper]} {
    continue
  }
  set inverter [$block findInst $wrapper.u_sel_inv]
  if {$inverter eq "NULL"} {
    error "post_cts: $wrapper has no select inverter"
  }
  lassign [$mux getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
}

# cfg_clk tree, built again
# The tree builder builds the cfg_clk tree while the divider is out of the
# core_clk tree, so it times cfg_clk without the latency up to the cfg_clk
# mux. In the first layout with the divider branch buffer it gave that tree
# nine levels and 318 ps at SS (estimates), its first branch running 125 um
# east and back, against five and 215 ps in the release layout: the cfg_clk
# registers came 98 ps after the top's core_clk registers in flat timing,
# against the plan's 50 ps. With the divider connected, the tree is taken
# out and built again on the mux's output net alone, with the same options;
# the core_clk tree is left as it is.
proc cfg_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      lappend found $inst {*}[cfg_tree_buffers $out]
    }
  }
  return $found
}
set cfg_root [[[$block findInst u_clocks.u_cfg_clock_mux.u_mux] findITerm Y] getNet]
set cfg_buffers [cfg_tree_buffers $cfg_root]
if {![llength $cfg_buffers]} {
  error "post_cts: no tree buffers behind the cfg_clk mux"
}
foreach inst $cfg_buffers {
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $cfg_root
    }
  }
  if {[llength [$out getBTerms]]} {
    error "post_cts: cfg_clk tree net [$out getName] reaches a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
puts "post_cts: cfg_clk tree of [llength $cfg_buffers] buffers taken out"
clock_tree_synthesis -clk_nets [$cfg_root getName] {*}$::env(CTS_ARGS)

# The divider and the cfg_clk mux stand near the cfg_clk registers, far
# from the root, so the new wires get repeaters.
repair_clock_nets

# The driver of an instance's input pin, or NULL
proc input_driver {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc swap_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "post_cts: no cell $name"
  }
  $inst swapMaster $master
}

# Divider clock repeaters
# The repeaters that repair picks for the wire to the divider are RVT
# BUFx6f, and the divider's clock pin read 53.6 ps of slew at TT in the
# fourth whole run against 60. They take the LVT BUFx12f, which also brings
# the cfg_clk tree about 20 ps earlier.
set repeater [input_driver [$block findInst {u_clocks.divider_q$_DFF_P_}] CLK]
while {$repeater ne "NULL" && [string match BUF* [[$repeater getMaster] getName]]} {
  swap_master $repeater BUFx12f_ASAP7_75t_L
  set repeater [input_driver $repeater A]
}

# core_clk test clock mux
# The mux drives the root of the core_clk tree, the divider branch buffer
# and the SRAM clock chains that the schedule may hang there. The fourth whole
# run's layout had the SLVT AO22x2 there, at 43 ps at SS. A later layout
# kept the LVT cell, which took 56 ps with 96 ps of slew at its output, so
# the mux takes the SLVT cell here.
swap_master [$block findInst u_clocks.u_core_clock_mux.u_mux] AO22x2_ASAP7_75t_SL

# Symbol timing port registers
# The registers behind the sym_* inputs hang on leaves below the tracker's
# gated input branches, which the tree balances late. In the fourth whole
# run they were clocked 46.5 ps after the mean of the port registers at SS,
# against a bar of 50 ps, and their input paths needed hold buffers. Their
# leaf drivers and the buffers one level up take the SLVT twin, which
# brings them about 20 ps earlier on that layout.
set sym_port_registers {u_sym.frame_scaled_q* u_sym.subframe_scaled_q* u_sym.slot_q* u_sym.symbol_q* u_sym.valid_q*}
set sym_branch {}
foreach inst [$block getInsts] {
  foreach pattern $sym_port_registers {
    if {[string match $pattern [$inst getName]]} {
      set leaf [input_driver $inst CLK]
      if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
        dict set sym_branch [$leaf getName] $leaf
        set upper [input_driver $leaf A]
        if {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
          dict set sym_branch [$upper getName] $upper
        }
      }
      break
    }
  }
}
if {![dict size $sym_branch]} {
  error "post_cts: no clock buffer drives the symbol timing port registers"
}
dict for {name buffer} $sym_branch {
  regsub {_ASAP7_75t_[LR]$} [[$buffer getMaster] getName] _ASAP7_75t_SL twin
  swap_master $buffer $twin
}
puts "post_cts: [dict size $sym_branch] clock buffers of the symbol timing port registers to SLVT"

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can only find once the tree stands. Read it again with the tree
# marked as built, after removing the old port delays so that none is left
# without its reference pin.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock slew: the tree's long wires and overloaded buffers are mended
# before the partitions' clocks and the skew schedule are built on it. The
# schedule then hangs its chains on tree nets, and the tree is mended once
# more without new cells, after which the schedule's rounds run again. That
# second pass takes long wires down to 55 ps: on the layout of commit
# bdb25c9 the sign-off extraction read a long clock wire at up to 1.35
# times its placement estimate (91.6 against 67.8 ps).
source flow/common/clock_slew_repair.tcl
repair_clock_slew 60.0 62.0
proc tree_slew_repair {target} {
  repair_clock_slew $target 55.0 -keep_cells
}

# Skew schedule, built on the tree and recorded planned against achieved
source flow/common/skew_schedule.tcl
source flow/fhrx/partition_clock.tcl
set ::skew_tree_slew 60.0
delay_partition_clocks
apply_skew_schedule fhrx
report_skew_schedule fhrx $::env(REPORTS_DIR)/skew_schedule.csv
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement
