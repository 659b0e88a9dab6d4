# Verilog netlist of a level with every instance, fill, taps and decaps included, and supply pins

read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
