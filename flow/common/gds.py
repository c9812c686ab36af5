# GDS stream of a level

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Read the inputs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
def_path = os.environ["DEF"]
out_path = os.environ["GDS"]
lef_files = os.environ["LEFS"].split()
gds_files = os.environ.get("GDS_FILES", "").split()
allow_empty = os.environ.get("ALLOW_EMPTY", "").split()

# Load the kit's layer map
# The LEF files are given by full path, since the technology file names them relative to the flow folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_path} has no cell {design}")

# Replace the LEF views by the cells' layouts
# Via cells that the DEF reader builds keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Place the hardened blocks again from the DEF
# The DEF reader places a mirrored block as if the block were no taller than its abstract's shapes, so a
# slice in FS stood one slice height below its place. Each block instance is set here from its DEF
# location, orientation and the block's LEF size.
blocks = os.environ.get("BLOCKS", "").split()
if blocks:
    sizes = {}
    for path in lef_files:
        name = os.path.splitext(os.path.basename(path))[0]
        if name not in blocks:
            continue
        with open(path) as handle:
            text = handle.read()
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
        origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", text, re.M)
        if size is None:
            fail(f"{path} gives no SIZE")
        if origin is not None and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
            fail(f"{path} has an ORIGIN other than 0 0")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
    for name in blocks:
        if name not in sizes:
            fail(f"no LEF for block {name}")
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        fail(f"{def_path} gives no UNITS")
    per_micron = float(units.group(1))
    pattern = r"^\s*- (\S+) (" + "|".join(re.escape(name) for name in blocks) + \
        r") \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;"
    placements = re.findall(pattern, text, re.M)
    orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
    removed = 0
    for inst in list(top.each_inst()):
        if inst.cell.name in blocks:
            inst.delete()
            removed += 1
    if removed != len(placements):
        fail(f"{removed} block instances in the layout, {len(placements)} in the DEF")
    for instance, master, x, y, orient in placements:
        width, height = sizes[master]
        box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        rotation = pya.Trans(orientations[orient], 0, 0)
        turned = box.transformed(rotation)
        left = round(int(x) / per_micron / layout.dbu)
        bottom = round(int(y) / per_micron / layout.dbu)
        placed = pya.Trans(left - turned.left, bottom - turned.bottom) * rotation
        top.insert(pya.CellInstArray(layout.cell(master).cell_index(), placed))
        print(f"gds: {instance} ({master}) at {int(x) / per_micron:.3f} {int(y) / per_micron:.3f} {orient}")

# Copy the design's own tree
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

# Check for empty cells
# Cells without a layout in the kit, such as the fakeram macros, are allowed by name.
missing = []
for cell in stream.each_cell():
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in allow_empty):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

stream.write(out_path)
print(f"gds: wrote {out_path} with {stream.cells()} cells")
