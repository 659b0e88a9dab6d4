# Extracted parasitics of a routed level

read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
