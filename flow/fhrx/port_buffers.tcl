# Port buffers mended on the routed top
#
# Timing-driven placement can take out the buffer that port buffering put
# behind an input, and the repair after it may remove a buffer put back
# earlier. In the seventh run s_axil_bready and s_axil_rready met their AND
# gates directly, which sign-off's electrical check fails. After the last
# repair, an input that meets logic other than a buffer, an inverter or a
# macro gets a buffer beside its pin, and the touched nets are routed again
# in an incremental session. Clock inputs feed their test clock muxes and
# are left alone.

proc mend_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }

  set mended 0
  global_route -start_incremental
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
        || [dict exists $clock_ports [$bterm getName]]} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      set inst [sta::db_inst_to_sta [$iterm getInst]]
      if {![get_property $inst is_buffer] && ![get_property $inst is_inverter] && ![get_property $inst is_macro]} {
        lappend logic [sta::db_to_sta_pin $iterm]
      }
    }
    if {![llength $logic]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins $logic \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name port_buffer_ -net_name port_buffer_net_]
    set_dont_touch $buffer
    puts "port buffers: a buffer behind [$bterm getName], ahead of [llength $logic] logic pins"
    incr mended
  }
  detailed_placement
  global_route -end_incremental
  if {$mended} {
    detailed_route -verbose 0
  }
  puts "port buffers: $mended ports mended"
}
