# Builds the flat miter of an original module and its mutant for the prover.
# Run as `yosys -y build_miter.py` with the settings in the environment.

import os
import re
import sys

from pyosys import libyosys as ys

rtl = os.environ["MITER_RTL"]
name = os.environ["MITER_MODULE"]
mutant = os.environ["MITER_MUTANT"]
wrapper = os.environ["MITER_WRAPPER"]
top = os.environ["MITER_TOP"]
output = os.environ["MITER_OUTPUT"]
start = os.environ["MITER_START"]
if start not in ("shared", "independent"):
    sys.exit(f"FAIL: MITER_START is {start}, expected shared or independent")

design = ys.Design()
packages = f"{rtl}/fhrx_pkg.sv {rtl}/fhrx_ecc_pkg.sv"

# The copies are checked without their own assertions, which hold only for
# the stimulus of the testbench and not for free inputs. A miter whose
# lemmas name registers inside the copies (u_original.slot_q) has to be
# elaborated together with them, so there every check that does not come
# from the miter is refused instead of being dropped.
with open(wrapper, encoding="utf-8") as handle:
    reaches_in = re.search(r"\bu_(original|mutant)\.\w", handle.read()) is not None

if reaches_in:
    ys.run_pass(f"read_slang {packages} {rtl}/{name}.sv {mutant} {wrapper} --top {top}", design)
else:
    ys.run_pass(f"read_slang --ignore-assertions {packages} {rtl}/{name}.sv {mutant}"
                f" --top {name} --top {name}_mutant", design)
    ys.run_pass(f"read_slang {rtl}/fhrx_pkg.sv {wrapper} --top {top}", design)
ys.run_pass(f"hierarchy -check -top {top}", design)

formal_types = ("$check", "$assert", "$assume", "$cover", "$live", "$fair")
checks = 0
for module in design.modules_.values():
    for cell in module.cells_.values():
        if cell.type.str() not in formal_types:
            continue
        source = cell.get_string_attribute(ys.IdString("\\src")).split(":")[0]
        if os.path.basename(source) != os.path.basename(wrapper):
            sys.exit(f"FAIL: {cell.name.str()} at {source} is not a check of the miter")
        checks += 1
if checks == 0:
    sys.exit("FAIL: the miter has no checks")

ys.run_pass("proc", design)
ys.run_pass("flatten", design)

# Arrays such as the parser's output queue are read as memories. They are
# split into registers here, so that their words are paired like any other
# state instead of starting apart in the two copies.
ys.run_pass("memory_map", design)
ys.run_pass("opt_clean", design)

module = design.top_module()
memories = [cell.name.str() for cell in module.cells_.values()
            if cell.type.str().startswith("$mem")]
if memories:
    sys.exit(f"FAIL: memories left after mapping: {memories[:4]}")

# State bits of each copy, by register name and bit. After opt_clean every
# register drives the wire of its source name, which tells the copy. The
# cell names vary (flattened, mapped from a memory, or elaborated in the
# miter where it reaches into the copies), so they are not used for that.
copies = {"u_original": {}, "u_mutant": {}}
for cell in module.cells_.values():
    if not cell.is_builtin_ff():
        continue
    name = cell.name.str()
    if cell.type.str() != "$dff":
        sys.exit(f"FAIL: {name} is a {cell.type.str()}, expected only $dff after proc")
    for bit in cell.getPort(ys.IdString("\\Q")).bits():
        wire = bit.wire.name.str() if bit.wire else ""
        owner = [copy for copy in copies if wire.startswith(f"\\{copy}.")]
        if not owner:
            if any(f"{copy}." in name for copy in copies):
                sys.exit(f"FAIL: a register bit of {name} drives {wire or 'a constant'}")
            continue
        register = wire[len(owner[0]) + 2:]
        copies[owner[0]][(register, bit.offset)] = bit

# Pair every register bit of the original with the bit of the same name in
# the mutant and assume them equal in the first cycle. Registers without a
# reset, and the reset ones before the first edge, then start from one
# arbitrary value in both copies.
if set(copies["u_original"]) != set(copies["u_mutant"]):
    only = sorted(set(copies["u_original"]) ^ set(copies["u_mutant"]))
    sys.exit(f"FAIL: register bits without a twin: {only[:8]}")
if not copies["u_original"]:
    sys.exit("FAIL: no register bits found in the two copies")
keys = sorted(copies["u_original"])
original_bits = [copies["u_original"][key] for key in keys]
mutant_bits = [copies["u_mutant"][key] for key in keys]

print(f"register bits: {len(original_bits)} in each copy, paired by name")

if start == "shared":
    first_cycle = module.Initstate(ys.IdString("\\miter_initstate"))
    same_start = module.Eq(ys.IdString("\\miter_same_start"),
                           ys.SigSpec(original_bits), ys.SigSpec(mutant_bits))
    module.addAssume(ys.IdString("\\miter_assume_same_start"), same_start, first_cycle)
    print("start: both copies from the same arbitrary state")
else:
    print("start: each copy from its own arbitrary state")

ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)
