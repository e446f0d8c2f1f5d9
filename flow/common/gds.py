# GDS of the final layout

import fnmatch
import re
import sys

import pya

lefs = lefs.split()
cell_gds = cells.split()
allowed_empty = empty.split()

# Read the layout with the platform's layer map and every LEF given by its own path
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Read the macros' names, and the sizes of the blocks, from the LEFs
macros = set()
sizes = {}
for lef in lefs:
    with open(lef) as source:
        text = source.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
        macros.add(name)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.MULTILINE)
        if re.search(r"^\s*CLASS\s+BLOCK", body, re.MULTILINE) and size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Place mirrored blocks by their outline
# The reader puts some blocks' origin at the DEF location whatever their orientation, while the DEF
# gives the lower left corner of the placed outline. Such an instance is moved by its outline's corner.
with open(def_file) as source:
    text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
locations = set()
for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE):
    if master in sizes:
        locations.add((master, round(int(x) / units, 3), round(int(y) / units, 3)))
for instance in [instance for instance in top.each_inst() if instance.cell.name in sizes]:
    trans = instance.dcplx_trans
    turn = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), 0.0, 0.0)
    corner = (turn * pya.DBox(0.0, 0.0, *sizes[instance.cell.name])).p1
    at = (instance.cell.name, round(trans.disp.x, 3), round(trans.disp.y, 3))
    if at in locations and (abs(corner.x) > 1e-6 or abs(corner.y) > 1e-6):
        instance.dcplx_trans = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), trans.disp.x - corner.x,
                                              trans.disp.y - corner.y)
        print(f"moved {instance.cell.name} at {at[1]}, {at[2]} by its outline")

# Clear the cells that the LEF drew, so that their own layout takes their place
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True

# Read the cells' layout, which fills the cells of the same name
# A hardened block's GDS brings its own copies of the kit's cells. Those read first are kept, so
# that no cell gets its shapes twice.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for library in cell_gds:
    layout.read(library, cell_options)
    print(f"read {library}")

# Fail on a used cell left empty, but for those that have no layout in the kit
used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.name in macros and cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            print(f"no layout for {cell.name}, kept as an empty cell")
        else:
            missing.append(cell.name)
if missing:
    print(f"cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Write the top cell with the cells that it uses, as instances
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}: {len(used)} cells under {top.name}")
