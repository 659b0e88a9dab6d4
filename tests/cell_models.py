#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells under every threshold flavor we use."""

import argparse
import pathlib
import re

FLAVORS = ("R", "L", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def blocks(text, keyword, closer):
    pattern = re.compile(rf"^{keyword}\s+(\w+).*?^{closer}\b", re.M | re.S)
    return [(match.group(1), match.group(0)) for match in pattern.finditer(text)]


# The specify blocks drive the delayed_* nets. With specify off, each is
# tied to its pin, as the testbench build does for Verilator.
def tie_delayed(module):
    lines = []
    for line in module.splitlines():
        lines.append(line)
        match = re.match(r"\s*wire\s+(delayed_[\w\s,]+);", line)
        if match:
            for name in re.split(r"\s*,\s*", match.group(1).strip()):
                lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stdcell", type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    # The kit has RVT models only, and repeats its primitives in several files
    primitives = {}
    modules = []
    for group in GROUPS:
        for path in sorted(args.stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")):
            text = path.read_text()
            for name, body in blocks(text, "primitive", "endprimitive"):
                primitives.setdefault(name, body)
            modules += [body for _, body in blocks(text, "module", "endmodule")]
    if not modules:
        raise SystemExit(f"no cell models in {args.stdcell}")

    out = ["`timescale 1ns / 1ps", ""]
    out += [body + "\n" for body in primitives.values()]
    for flavor in FLAVORS:
        for body in modules:
            out.append(tie_delayed(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body)) + "\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out))
    print(f"{len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives: {args.output}")


if __name__ == "__main__":
    main()
