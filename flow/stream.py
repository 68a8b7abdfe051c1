# usage: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd tech_file=LYT -rd top_cell=TOP
#   -rd lef_files="LEF ..." -rd cell_files="GDS ..." -r stream.py
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
# The technology file looks for its LEF beside the DEF, where the router's
# vias would be lost without notice, so the LEF files are named here.
config.lef_files = lef_files.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_cell):
    sys.exit(f"stream: no cell {top_cell} in {def_file}")

# cell and macro layouts fill the abstracts of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
drawn = set()
for path in cell_files.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_cell).copy_tree(layout.cell(top_cell))
missing = sorted(cell.name for cell in final.each_cell()
                 if cell.name != top_cell and not cell.name.startswith("VIA") and cell.name not in drawn)
if missing:
    sys.exit(f"stream: {len(missing)} cells without a layout: {' '.join(missing[:20])}")

# Pin shapes on datatype 16 are also drawn on 20, or wires that end on a
# macro's pin stop short of its metal.
copied = 0
for index in list(final.layer_indexes()):
    info = final.get_info(index)
    if info.datatype == 16 and 67 <= info.layer <= 72:
        target = final.layer(info.layer, 20)
        final.copy_layer(index, target)
        copied += 1

final.write(gds_file)
print(f"stream: {gds_file}, {final.cells()} cells, pins copied on {copied} layers")
