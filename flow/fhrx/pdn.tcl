# Power grid of the top, from the bump array on M9 down to the rows

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Supply pins on the M9 straps, under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Row rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Mesh over the logic
# The M5 straps stand 5.4 um apart. The rows in the channels between the
# banks of a pair begin 2 um from a bank, where a strap that falls into the
# bank's halo is cut; at a 10.8 um pitch their rails then ran up to 10.4 um
# to the next strap from one end only, and the cells there, clock buffers
# among them, saw the grid's worst static drop (about 11.5 mV of 12.3).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.504

# Upper straps over the whole block
# M8 and M9 carry no signals, and every M9 strap is a supply pin. At a
# 43.2 um pitch the current ran up to 21.6 um along the M8 and M7 straps
# (0.4 ohm a square) to the logic between the pins, a few millivolts across
# the die; at 10.8 um each of those runs is a quarter as long and carries
# a quarter of the current.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 8.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the V6 and V8 spacing rules, so these
# two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Grid banks
# Their supply rails run east-west on M4. Dense M5 straps over each bank
# take them up to the M6 mesh.
define_pdn_grid -name banks -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Partitions
# Their grid ends in M6 supply pins, which the top's M7 straps cross.
define_pdn_grid -name partitions -macro -cells fhrx_port -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
