#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the expectations of the shift test."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
RECORD = re.compile(r"^Chain (\d+) on (\w+): (\d+) registers", re.M)


def read_netlist(path):
    """Cells as (name, master, {pin: net}), and each net's loads by pin."""
    cells = []
    loads = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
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


def next_link(cells, loads, start):
    """From a net, through buffers and inverters, to the one scan input or
    scan_out port it reaches. Gives (cell index or port, inverters)."""
    parity = {start: 0}
    queue = [start]
    found = []
    while queue:
        net = queue.pop(0)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, parity[net]))
        for index, pin in loads.get(net, []):
            name, master, pins = cells[index]
            if pin == "SI":
                found.append((index, parity[net]))
            elif pin == "A" and repeater_kind(master) is not None:
                out = pins.get("Y")
                if out is not None and out not in parity:
                    parity[out] = parity[net] + repeater_kind(master)
                    queue.append(out)
    return found


def trace(cells, loads, index):
    """Registers of chain `index` in order, the inverters in its links and
    its scan_out port."""
    registers = []
    inverters = 0
    net = f"scan_in[{index}]"
    while True:
        found = next_link(cells, loads, net)
        if len(found) != 1:
            reached = ", ".join(str(f[0]) if isinstance(f[0], str) else cells[f[0]][0] for f in found)
            raise SystemExit(f"chain {index}: after {len(registers)} registers, net {net} "
                             f"reaches {len(found)} scan inputs or outputs ({reached or 'none'})")
        target, inverted = found[0]
        inverters += inverted
        if isinstance(target, str):
            return registers, inverters, target
        if target in registers or len(registers) > len(cells):
            raise SystemExit(f"chain {index} loops at {cells[target][0]}")
        registers.append(target)
        net = cells[target][2].get("QN")
        if net is None:
            raise SystemExit(f"chain {index}: {cells[target][0]} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("record", type=pathlib.Path, help="log of the floorplan check, with its Chain lines")
    parser.add_argument("header", type=pathlib.Path, help="SystemVerilog include to write")
    args = parser.parse_args()

    # The stitch's own lengths are the reference. A netlist that disagrees is
    # left for the simulation to reject.
    record = {int(index): (domain, int(length)) for index, domain, length in RECORD.findall(args.record.read_text())}
    if not record or sorted(record) != list(range(len(record))):
        raise SystemExit(f"no usable Chain lines in {args.record}")

    cells, loads = read_netlist(args.netlist)
    lengths = []
    inversions = []
    print(f"{'chain':>5} {'domain':>9} {'stitched':>8} {'traced':>7} {'inverters':>9} {'flips':>5}  output")
    for index in sorted(record):
        domain, length = record[index]
        registers, inverters, port = trace(cells, loads, index)
        if port != f"scan_out[{index}]":
            raise SystemExit(f"chain {index} ends at {port}")

        # Every SDFH stores its input and drives QN, so each register inverts
        flips = len(registers) + inverters
        lengths.append(length)
        inversions.append(flips % 2)
        print(f"{index:>5} {domain:>9} {length:>8} {len(registers):>7} {inverters:>9} {flips:>5}  "
              f"{'inverted' if flips % 2 else 'true'}")

    args.header.parent.mkdir(parents=True, exist_ok=True)
    args.header.write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")


if __name__ == "__main__":
    sys.exit(main())
