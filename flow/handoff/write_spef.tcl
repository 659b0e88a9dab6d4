# Extracted parasitics of a routed level, with the kit's via resistances

read_db $::env(DATABASE)

# The technology LEF gives the cuts no resistance. Take them from the
# platform's RC settings (kilo-ohms there, ohms in the database), as the
# sign-off extraction does.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      utl::error FLW 901 "Via layer $via of the RC settings is not in the technology."
    }
    $layer setResistance [expr {$kilo_ohms * 1000.0}]
    puts "via $via [expr {$kilo_ohms * 1000.0}] ohm"
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
