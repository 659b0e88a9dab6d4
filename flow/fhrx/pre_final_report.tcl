# Before the final report of the top
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there (PSM-0021). These values only let
# that analysis run: the sign-off command measures the drop with its own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
