#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the expectations of the shift test."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
RECORD = re.compile(r"^Chain (\d+) on (\w+): (\d+) registers", re.M)


def bus_bits(pin, net):
    """A concatenation on a bus pin, most significant bit first, as one
    (pin[i], net) pair a bit."""
    if not net.startswith("{"):
        return [(pin, net)]
    parts = [part.strip() for part in net.strip("{}").split(",")]
    return [(f"{pin}[{len(parts) - 1 - bit}]", part) for bit, part in enumerate(parts)]


def read_netlist(path):
    """Cells as (name, master, {pin: net}), and each net's loads by pin."""
    cells = []
    loads = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {bit: net for pin, bus in PIN.findall(body) for bit, net in bus_bits(pin, bus) if net}
        cells.append((name, master, pins))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((len(cells) - 1, pin))
    return cells, loads


def repeater_kind(master):
    if master.startswith(("INV", "CKINV")):
        return 1
    if master.startswith(("BUF", "HB")):
        return 0
    return None


def next_link(cells, loads, start, blocks=None):
    """From a net, through buffers and inverters, to the one scan input or
    scan_out port it reaches. Gives (cell index or port, inverters), where a
    block's scan input is (cell index, block chain)."""
    parity = {start: 0}
    queue = [start]
    found = []
    while queue:
        net = queue.pop(0)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, parity[net]))
        for index, pin in loads.get(net, []):
            name, master, pins = cells[index]
            block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if pin == "SI":
                found.append((index, parity[net]))
            elif blocks and master in blocks and block_input:
                found.append(((index, int(block_input.group(1))), parity[net]))
            elif pin == "A" and repeater_kind(master) is not None:
                out = pins.get("Y")
                if out is not None and out not in parity:
                    parity[out] = parity[net] + repeater_kind(master)
                    queue.append(out)
    return found


def describe(cells, target):
    if isinstance(target, str):
        return target
    if isinstance(target, tuple):
        return f"{cells[target[0]][0]} scan_in[{target[1]}]"
    return cells[target][0]


def trace(cells, loads, index, blocks=None):
    """Registers of chain `index` in order, the inverters in its links and
    its scan_out port. A pass through a block's chain is one entry (cell
    index, block chain), and the inverters inside it are counted."""
    registers = []
    inverters = 0
    net = f"scan_in[{index}]"
    while True:
        found = next_link(cells, loads, net, blocks)
        if len(found) != 1:
            reached = ", ".join(describe(cells, target) for target, _ in found)
            raise SystemExit(f"chain {index}: after {len(registers)} registers, net {net} "
                             f"reaches {len(found)} scan inputs or outputs ({reached or 'none'})")
        target, inverted = found[0]
        inverters += inverted
        if isinstance(target, str):
            return registers, inverters, target
        if target in registers or len(registers) > len(cells):
            raise SystemExit(f"chain {index} loops at {describe(cells, target)}")
        registers.append(target)
        if isinstance(target, tuple):
            cell, chain = target
            name, master, pins = cells[cell]
            inverters += blocks[master][chain][1]
            net = pins.get(f"scan_out[{chain}]")
            if net is None:
                raise SystemExit(f"chain {index}: {name} has no scan_out[{chain}] connection")
        else:
            net = cells[target][2].get("QN")
            if net is None:
                raise SystemExit(f"chain {index}: {cells[target][0]} has no QN connection")


def read_record(path):
    record = {int(index): (domain, int(length)) for index, domain, length in RECORD.findall(path.read_text())}
    if not record:
        raise SystemExit(f"no Chain lines in {path}")
    return record


def trace_block(path, record):
    """Register count and link inverters of each chain of a block's netlist,
    in the order of its record."""
    if sorted(record) != list(range(len(record))):
        raise SystemExit(f"the block record does not number its chains from 0: {sorted(record)}")
    cells, loads = read_netlist(path)
    chains = []
    for index in sorted(record):
        registers, inverters, port = trace(cells, loads, index)
        if port != f"scan_out[{index}]":
            raise SystemExit(f"block chain {index} ends at {port}")
        chains.append((len(registers), inverters))
    return chains


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("record", type=pathlib.Path, help="log of the floorplan check, with its Chain lines")
    parser.add_argument("header", type=pathlib.Path, help="SystemVerilog include to write")
    parser.add_argument("--block", nargs=3, metavar=("MODULE", "NETLIST", "RECORD"),
                        help="a hardened block placed in the netlist, with its own netlist and chain record")
    args = parser.parse_args()

    # The stitch's own lengths are the reference. A netlist that disagrees is
    # left for the simulation to reject.
    record = read_record(args.record)
    cells, loads = read_netlist(args.netlist)
    blocks = {}
    owner = {}
    if args.block:
        # The blocks' chains come first on the ports, each block's in turn,
        # in the order of the instance names (u_port0 takes 0 to 3).
        module, block_netlist, block_record_path = args.block
        block_record = read_record(pathlib.Path(block_record_path))
        blocks[module] = trace_block(pathlib.Path(block_netlist), block_record)
        per_block = len(block_record)
        first = min(record)
        instances = sorted((index for index, cell in enumerate(cells) if cell[1] == module),
                           key=lambda index: natural_key(cells[index][0]))
        if first % per_block or len(instances) != first // per_block:
            raise SystemExit(f"{len(instances)} instances of {module} with {per_block} chains each, "
                             f"but the own chains start at {first}")
        for index in range(first):
            record[index] = block_record[index % per_block]
            owner[index] = (instances[index // per_block], index % per_block)
    if sorted(record) != list(range(len(record))):
        raise SystemExit(f"chains {sorted(record)} do not number from 0 without a gap")

    lengths = []
    inversions = []
    print(f"{'chain':>5} {'domain':>9} {'stitched':>8} {'traced':>7} {'inverters':>9} {'flips':>5}  output")
    for index in sorted(record):
        domain, length = record[index]
        registers, inverters, port = trace(cells, loads, index, blocks)
        if port != f"scan_out[{index}]":
            raise SystemExit(f"chain {index} ends at {port}")
        passes = [entry for entry in registers if isinstance(entry, tuple)]
        expected = [owner[index]] if index in owner else []
        if passes != expected:
            found = ", ".join(describe(cells, entry) for entry in passes) or "no block"
            wanted = describe(cells, expected[0]) if expected else "no block"
            raise SystemExit(f"chain {index} runs through {found}, not {wanted}")
        traced = sum(blocks[cells[entry[0]][1]][entry[1]][0] if isinstance(entry, tuple) else 1
                     for entry in registers)

        # Every SDFH stores its input and drives QN, so each register inverts
        flips = traced + inverters
        lengths.append(length)
        inversions.append(flips % 2)
        through = f"  {cells[owner[index][0]][0]}" if index in owner else ""
        print(f"{index:>5} {domain:>9} {length:>8} {traced:>7} {inverters:>9} {flips:>5}  "
              f"{'inverted' if flips % 2 else 'true'}{through}")

    args.header.parent.mkdir(parents=True, exist_ok=True)
    args.header.write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")


if __name__ == "__main__":
    sys.exit(main())
