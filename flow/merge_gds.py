# GDS merge

import os
import re
import sys

import pya

def fail(message):
    print(f"merge gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

def setting(name, required=True):
    value = globals().get(name)
    if value is None or (required and not value):
        fail(f"-rd {name}=... is missing")
    return value

def_file = setting("def_file")
out_file = setting("out_file")
tech_file = setting("tech_file")
lef_files = setting("lef_files").split()
gds_files = setting("gds_files").split()
blackboxes = setting("blackboxes", required=False).split()
block_gds_files = (setting("block_gds_files", required=False) or "").split()

# Read the DEF with the platform's layer map and every LEF by its full path
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
layout = pya.Layout(True)
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge gds: read {def_file}, top cell {top.name}")

# Masters that the DEF places
masters = set()
with open(def_file) as text:
    in_components = False
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

# Replace each placed cell's abstract with its layout
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        if library_cell.name not in masters:
            continue
        cell = layout.cell(library_cell.name)
        if cell is None:
            continue
        cell.clear()
        cell.copy_tree(library_cell)
        replaced.add(library_cell.name)
    print(f"merge gds: merged {path}")

# Put each hardened block's own layout in place of its abstract. Cells that the layout holds
# already, the standard cells among them, are kept and not read again. The abstract is
# renamed first, so that the block's top cell comes in whole, and its instances are then
# pointed at the block, each keeping its place and orientation.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds_files:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {library.dbu}, the layout {layout.dbu}")
    block_names = [cell.name for cell in library.top_cells()]
    if len(block_names) != 1 or block_names[0] not in masters:
        fail(f"{path} has top cells {' '.join(block_names)}, expected one block that the DEF places")
    name = block_names[0]
    abstract = layout.cell(name)
    abstract.name = f"{name}_abstract"
    layout.read(path, options)
    block = layout.cell(name)
    if block is None or block.cell_index() == abstract.cell_index():
        fail(f"{name} did not come in from {path}")
    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    replaced.add(name)
    print(f"merge gds: merged {path}, {placed} instances of {name}")

# Every placed cell must now have its layout, except the macros that have none
for name in sorted(masters & set(blackboxes)):
    print(f"merge gds: {name} has no layout and stays a black box")
missing = masters - replaced - set(blackboxes)
if missing:
    fail(f"no layout for {' '.join(sorted(missing))}")

layout.write(out_file)
print(f"merge gds: wrote {out_file}, {len(replaced)} cells from layout")
