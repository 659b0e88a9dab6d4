# Verilog netlist of a level's database, without its physical-only cells

read_db $::env(DATABASE)

# Taps, fillers and end caps carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)
