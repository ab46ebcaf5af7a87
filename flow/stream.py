# GDS of a routed level: its DEF with the cells' own layouts merged in, on the platform's layer map.
# Run as: klayout -zz -rd platform=P -rd design=D -rd top=T -rd lefs="..." -rd cells="..." -rd empty=REGEX -rd out=G -r flow/stream.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# LEF paths are given whole, so the DEF's vias and macros resolve wherever the DEF lies.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# the cells' abstract shapes from LEF give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS brings its cells' layouts too; reading them again must replace them, not add to them.
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in cells.split():
    layout.read(name, reading)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"black box without layout: {cell.name}")
        else:
            print(f"ERROR: no layout for {cell.name}")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# Without timestamps the same layout always streams to the same bytes, so a rebuilt GDS matches the one signed off.
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
merged.write(out, saving)
print(f"wrote {out}")
