# Pin sides of the port partition

# The MAC stream faces the MAC on the west
set_io_pin_constraint -region left:* -pin_names {rx_clk rx_rst_n mac_*}

# Everything on core_clk faces the top's crossbar spine on the east
set_io_pin_constraint -region right:* -pin_names {core_clk core_rst_n sym_* re_* ev_* cfg_* scan_*}
