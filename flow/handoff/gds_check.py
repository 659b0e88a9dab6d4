# Merged GDS of a level: its top cell, and a drawn cell for every master the DEF places
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
problems = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    problems.append(f"top cells are {tops}, not [{top}]")

masters = set()
components = 0
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
                components += 1

top_cell = layout.cell(top) if layout.has_cell(top) else None
references = 0
placed = set()
if top_cell is not None:
    for instance in top_cell.each_inst():
        references += instance.size()
        placed.add(layout.cell(instance.cell_index).name)

missing = sorted(master for master in masters if not layout.has_cell(master))
allowed = set(globals().get("allowed_empty", "").split())
empty = sorted(master for master in masters if layout.has_cell(master) and layout.cell(master).bbox().empty())
for master in empty:
    if master in allowed:
        print(f"note: {master} is empty in the GDS, as listed")
empty = [master for master in empty if master not in allowed]
unplaced = sorted(masters - placed)
if not masters:
    problems.append(f"{def_file} places no components")
if missing:
    problems.append(f"{len(missing)} masters have no cell in the GDS, {missing[0]} among them")
if empty:
    problems.append(f"{len(empty)} masters are empty in the GDS, {empty[0]} among them")
if unplaced:
    problems.append(f"{len(unplaced)} masters are not referenced by {top}, {unplaced[0]} among them")
if references < components:
    problems.append(f"{top} holds {references} cell references for {components} components")

print(f"{top}: {layout.cells()} cells, {references} references in the top cell, "
      f"{components} components of {len(masters)} masters in the DEF")
for problem in problems:
    print(f"FAIL: {problem}")
sys.exit(1 if problems else 0)
