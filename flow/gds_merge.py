# Final GDS: the routed DEF with the kit's cell and SRAM layouts merged in
import sys

import pya

views = {}
with open(manifest) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        views.setdefault(kind, []).append(path.strip())

# DEF with LEF abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = views["map"][0]
config.lef_files = views["lef"]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Vias of the DEF come in as cells of their own, named VIA_*.
used = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA_"):
        used.add(name)

# Each abstract is cleared and takes the kit's layout in its place.
merged = set()
for path in views["gds"]:
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        if cell.name not in used or cell.name in merged:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        merged.add(cell.name)

missing = sorted(used - merged)
if missing:
    print("gds merge: no layout for " + " ".join(missing))
    sys.exit(1)

# no time stamps, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("gds merge: %d cells merged into %s" % (len(merged), gds_file))
