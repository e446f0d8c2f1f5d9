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

# Clear the cells that the LEF drew, so that their own layout takes their place
macros = set()
for lef in lefs:
    with open(lef) as source:
        macros.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# Read the cells' layout, which fills the cells of the same name
for library in cell_gds:
    layout.read(library)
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
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}: {len(used)} cells under {top.name}")
