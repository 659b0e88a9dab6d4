# Survivor 95 of the top's mutant draw. The draw names the if (vlan_q) of
# the beat-3 header fields, but the mutated netlist forces the match of the
# 2'd3 item of case (beat_index_q) in ST_HEAD, and only in the logic of
# slot_d. There slot_q takes the beat-3 slot field, chosen by vlan_q as
# usual, in every ST_HEAD cycle with beat_valid, and holds outside ST_HEAD.
# The line added below gives exactly that, and the 2'd3 item then assigns
# the same value again.
MODULE = "port_parse"

FIND = """\
          beat_index_d = beat_index_q + 2'd1;
          case (beat_index_q)
"""

REPLACE = """\
          beat_index_d = beat_index_q + 2'd1;
          slot_d = vlan_q ? {beat_byte[4][0], beat_byte[5][7:6]} : {beat_byte[0][0], beat_byte[1][7:6]};
          case (beat_index_q)
"""
