#!/usr/bin/env python3
# Damaged top netlist for the scan shift test: one link of the top's own
# chain 33 broken. One register's scan input is left open and its successor
# takes over the net, so the chain is a register short.
# Usage: fhrx_top_scan_link.py NETLIST DAMAGED_NETLIST

import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / 'scan'))
import scan_chains

CHAIN = 33
POSITION = 2000


def reconnect_si(text, name, old, new):
    statement = re.compile(r'(\s' + re.escape(name) + r'\s*\(.*?\.SI\()([^()]*)(\))', re.DOTALL)
    found = statement.search(text)
    if found is None or found.group(2).strip() != old:
        sys.exit(f'{source}: no SI connection to {old} found on {name}')
    return text[:found.start(2)] + new + text[found.end(2):]


source, damaged = map(pathlib.Path, sys.argv[1:])
cells, loads = scan_chains.read_netlist(source)
registers, _, _ = scan_chains.trace(cells, loads, CHAIN)
cut, _, cut_pins = cells[registers[POSITION - 1]]
moved, _, moved_pins = cells[registers[POSITION]]

text = source.read_text()
text = reconnect_si(text, moved, moved_pins['SI'], cut_pins['SI'])
text = reconnect_si(text, cut, cut_pins['SI'], '')
damaged.write_text(text)
print(f'chain {CHAIN}: {cut} cut out at position {POSITION}, {moved} now reads {cut_pins["SI"]}')
