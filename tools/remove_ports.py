#!/usr/bin/env python3
# Copy of a flat Verilog netlist with the named output ports turned into wires
# Usage: remove_ports.py NETLIST COPY PORT...

import re
import sys

source, copy, *ports = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

# Port list of the module header
header = re.search(r'^module (\S+) \((.*?)\);', text, re.MULTILINE | re.DOTALL)
if header is None:
    sys.exit(f'{source}: no module header')
names = [name.strip() for name in header.group(2).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: no port {" ".join(missing)}')
kept = ',\n    '.join(name for name in names if name not in ports)
text = text[:header.start()] + f'module {header.group(1)} ({kept});' + text[header.end():]

# Declarations
for port in ports:
    text, count = re.subn(rf'^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)};',
                          rf'\1wire\2 {port};', text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f'{source}: {port} is not declared as an output')

with open(copy, 'w') as netlist:
    netlist.write(text)
