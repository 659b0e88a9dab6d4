#!/usr/bin/env python3
# Damaged netlist for the equivalence check: the gate in front of the
# register-bus acknowledge flop swapped for its dual (NOR2 for NAND2 and so on)
# Usage: fhrx_port_netlist_gate.py NETLIST DAMAGED_NETLIST

import re
import sys

REGISTER = 'u_regs.cfg_ack'
DUALS = {'AND2': 'OR2', 'OR2': 'AND2', 'NAND2': 'NOR2', 'NOR2': 'NAND2',
         'AND3': 'OR3', 'OR3': 'AND3', 'NAND3': 'NOR3', 'NOR3': 'NAND3',
         'XOR2': 'XNOR2', 'XNOR2': 'XOR2'}

source, damaged = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

# Instances as master, name, connections and where the master name starts
instances = []
for found in re.finditer(r'^ *(\w+) +\\?(\S+) *\((.*?)\);', text, re.MULTILINE | re.DOTALL):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', found.group(3))}
    instances.append((found.group(1), found.group(2), pins, found.start(1)))

# The register's data net, then the gate that drives it
data = [pins['D'] for master, name, pins, start in instances if name.startswith(REGISTER + '$') and 'D' in pins]
if len(data) != 1:
    sys.exit(f'{source}: found {len(data)} registers {REGISTER}')
drivers = [(master, name, start) for master, name, pins, start in instances if pins.get('Y') == data[0]]
if len(drivers) != 1:
    sys.exit(f'{source}: net {data[0]} has {len(drivers)} gate drivers')
master, name, start = drivers[0]

cell = re.fullmatch(r'([A-Z]+[0-9]*)(x\w+)', master)
if cell is None or cell.group(1) not in DUALS:
    sys.exit(f'{source}: {name} is a {master}, which has no dual here')
swapped = DUALS[cell.group(1)] + cell.group(2)

with open(damaged, 'w') as netlist:
    netlist.write(text[:start] + swapped + text[start + len(master):])
print(f'{name} in front of {REGISTER}: {master} swapped for {swapped}')
