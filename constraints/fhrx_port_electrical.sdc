# Port partition: drivers, loads, limits and derates for every mode

# Port drive and load
# Partition inputs are driven by the top's registers and buffers, and its
# outputs see a top-level wire of a few tens of microns and one input pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
set_max_transition 200 [current_design]
set_max_transition -clock_path 80 [all_clocks]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
