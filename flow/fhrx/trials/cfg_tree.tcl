# Trial of the cfg_clk balance, not part of the flow (runs/2026-12-21-cfg-balance-trials.rst)
#
# Sourced from a copy of flow/fhrx/post_cts.tcl just ahead of its
# repair_clock_nets, in a copy of the top's work folder that holds its
# placement, with the flow's clock-tree step (do-cts) run there. The
# divider, the inverter behind it and the cfg_clk mux with its select
# inverter go to the mean location of the cfg_clk sinks, the tree that the
# tree builder made under the mux is taken out, and a new one is made:
#   CFG_MODE=hand  two levels of BUFx12, CFG_LEAVES leaves by k-means under
#                  CFG_MIDS middle buffers (first trial: 6 and 2)
#   CFG_MODE=tool  the tree builder on the cfg_clk net alone, clusters of
#                  CFG_LEAVES sinks within CFG_MIDS um (second trial: 30, 80)
proc cfg_centroid {iterms} {
  set sx 0.0; set sy 0.0
  foreach it $iterms { lassign [[$it getInst] getLocation] x y; set sx [expr {$sx+$x}]; set sy [expr {$sy+$y}] }
  set n [llength $iterms]
  return [list [expr {int($sx/$n)}] [expr {int($sy/$n)}]]
}
proc cfg_kmeans {iterms k} {
  # deterministic: start from sinks spread in x order
  set pts {}
  foreach it $iterms { lassign [[$it getInst] getLocation] x y; lappend pts [list $it $x $y] }
  set sorted [lsort -integer -index 1 $pts]
  set n [llength $sorted]
  set centers {}
  for {set i 0} {$i < $k} {incr i} {
    set p [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]]
    lappend centers [list [lindex $p 1] [lindex $p 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach p $pts {
      lassign $p it x y
      set best 0; set bestd 1e30
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centers $i] cx cy
        set d [expr {abs($x-$cx)+abs($y-$cy)}]
        if {$d < $bestd} { set bestd $d; set best $i }
      }
      lset groups $best [concat [lindex $groups $best] [list $it]]
    }
    set centers {}
    foreach g $groups { lappend centers [cfg_centroid $g] }
  }
  return $groups
}
proc cfg_tree_rebuild {leaves mids} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clocks.u_cfg_clock_mux.u_mux]
  set root [[$mux findITerm Y] getNet]
  set sinks {}; set bufs {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]; set queue [lrange $queue 1 end]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend bufs $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $it
      }
    }
  }
  puts "cfg tree: [llength $bufs] tree buffers removed, [llength $sinks] sinks"
  foreach it $sinks { $it disconnect }
  foreach b $bufs {
    set out [[$b findITerm Y] getNet]
    odb::dbInst_destroy $b
    if {$out ne $root} { odb::dbNet_destroy $out }
  }
  # Move the divider, its inverter, the mux and its select inverter
  lassign [cfg_centroid $sinks] cx cy
  set div [$block findInst {u_clocks.divider_q$_DFF_P_}]
  set moved [list $div $mux [$block findInst u_clocks.u_cfg_clock_mux.u_sel_inv]]
  foreach it [[[$div findITerm QN] getNet] getITerms] {
    if {[$it isInputSignal] && [regexp {^INV} [[[$it getInst] getMaster] getName]]} { lappend moved [$it getInst] }
  }
  foreach inst $moved { $inst setLocation $cx $cy; $inst setPlacementStatus PLACED; puts "moved [$inst getName] to $cx $cy" }
  if {$::env(CFG_MODE) eq "hand"} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set groups [cfg_kmeans $sinks $leaves]
    set leafs {}
    set i 0
    foreach g $groups {
      if {![llength $g]} continue
      set buf [odb::dbInst_create $block $master cfgtree_leaf_$i]
      set net [odb::dbNet_create $block cfgtree_leaf_net_$i]
      $net setSigType CLOCK
      [$buf findITerm Y] connect $net
      foreach it $g { $it connect $net }
      lassign [cfg_centroid $g] x y
      $buf setLocation $x $y; $buf setPlacementStatus PLACED
      puts "leaf $i: [llength $g] sinks at $x $y"
      lappend leafs [$buf findITerm A]
      incr i
    }
    set j 0
    foreach g [cfg_kmeans $leafs $mids] {
      if {![llength $g]} continue
      set buf [odb::dbInst_create $block $master cfgtree_mid_$j]
      set net [odb::dbNet_create $block cfgtree_mid_net_$j]
      $net setSigType CLOCK
      [$buf findITerm Y] connect $net
      foreach it $g { $it connect $net }
      [$buf findITerm A] connect $root
      lassign [cfg_centroid $g] x y
      $buf setLocation $x $y; $buf setPlacementStatus PLACED
      puts "mid $j: [llength $g] leaves at $x $y"
      incr j
    }
    return
  }
  foreach it $sinks { $it connect $root }
  if {$::env(CFG_MODE) eq "tool"} {
    clock_tree_synthesis -clk_nets [$root getName] -sink_clustering_enable -sink_clustering_size $::env(CFG_LEAVES) \
      -sink_clustering_max_diameter $::env(CFG_MIDS) -buf_list {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
      -no_tree_balance
  }
}
cfg_tree_rebuild $::env(CFG_LEAVES) $::env(CFG_MIDS)
