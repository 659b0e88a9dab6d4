#!/usr/bin/env python3
"""Cell models for a simulation with specify blocks off, without the gates
that only the timing checks read."""

import argparse
import pathlib
import re

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
ALIAS = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(\w+)\s*;\s*$")
GATE = re.compile(r"^\s*(\w+)\s+(?:\w+\s*)?\(([^;]*)\)\s*;\s*$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign")


def simplify(name, ports, body):
    """Gates of a cell with each plain assignment folded into its readers,
    and then every gate whose output nothing reads removed. The first
    terminal of a gate or table is its output."""
    ports = {port.strip() for port in ports.split(",")}
    aliases = {}
    declarations = []
    gates = []
    for line in SPECIFY.sub("", body).splitlines():
        words = line.split()
        alias = ALIAS.match(line)
        gate = GATE.match(line)
        if not words or words[0].startswith("//"):
            continue
        if alias and alias.group(1) not in ports:
            aliases[alias.group(1)] = alias.group(2)
        elif words[0] in DECLARATIONS:
            declarations.append(line)
        elif gate:
            terminals = [terminal.strip() for terminal in gate.group(2).split(",")]
            gates.append((line.split("(")[0].strip(), terminals))
        else:
            raise SystemExit(f"{name}: unexpected line '{line.strip()}'")

    # The delayed_*__bar nets are driven twice, by a gate and by the tie
    # assignment, with the same value. The gate stays their only driver.
    for _, terminals in gates:
        aliases.pop(terminals[0], None)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    gates = [(kind, [terminals[0]] + [resolve(net) for net in terminals[1:]]) for kind, terminals in gates]
    assigned = set()
    for number, line in enumerate(declarations):
        if line.split()[0] == "assign":
            target, source = line.split("=", 1)
            source = re.sub(r"\w+", lambda net: resolve(net.group(0)), source)
            declarations[number] = f"{target}={source}"
            assigned.update(re.findall(r"\w+", source))
    while True:
        read = ports | assigned | {net for _, terminals in gates for net in terminals[1:]}
        live = [gate for gate in gates if gate[1][0] in read]
        if len(live) == len(gates):
            break
        gates = live
    return "\n".join(declarations + [f"\t{kind} ({', '.join(terminals)});" for kind, terminals in gates])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", type=pathlib.Path, help="cell models, as tests/cell_models.py writes them")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = args.cells.read_text()
    count = 0

    def rewrite(module):
        nonlocal count
        count += 1
        name, ports, body = module.groups()
        return f"module {name} ({ports});\n{simplify(name, ports, body)}\nendmodule"

    text = MODULE.sub(rewrite, text)
    if not count:
        raise SystemExit(f"no cell models in {args.cells}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
