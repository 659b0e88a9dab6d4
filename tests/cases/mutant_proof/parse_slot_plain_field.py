# Not equivalent: at beat index 3 of a VLAN frame, slot_d takes the bits
# where a frame without a tag keeps the slot, so the header record of every
# tagged frame carries a wrong slot.
MODULE = "port_parse"

FIND = """\
                slot_d = {beat_byte[4][0], beat_byte[5][7:6]};
"""

REPLACE = """\
                slot_d = {beat_byte[0][0], beat_byte[1][7:6]};
"""
