# Repair targets of the layout flow
#
# Sign-off holds data slew to 200 ps and fanout to 32 (the electrical
# constraints). A repair that aims at a limit lands on it, and the next
# change of the layout tips it over, so the flow repairs to 10% inside them.
# Slew gets 15%, since a repair to 180 ps still left 187.7 ps at SS in
# sign-off, which extracts the routed wires on its own.
set_max_transition 170 [current_design]
set_max_fanout 28 [current_design]
