# klayout -zz -r flow/bsf_top/gds.py -rd def=IN.def -rd out=OUT.gds -rd lefs="..." -rd gds="..." -rd tech=TECH.lyt
import os
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the technology file counts LEF paths from the DEF's folder, so they are made absolute
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

# The lane's layout holds the kit's cells too. Cells already read from the kit
# are kept, so the lane and the top place one and the same copy of each.
cells = pya.Layout()
for path in gds.split():
    reading = pya.LoadLayoutOptions()
    reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    cells.read(path, reading)
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells in {globals()['def']}")
top = tops[0]

# The SRAM views have no layout, so they stay empty cells under their own names.
abstract = set()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.is_empty() or cell.name.upper().startswith("VIA"):
        continue
    if cell.name.startswith("fake"):
        abstract.add(cell.name)
    else:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} masters: {' '.join(sorted(empty)[:10])}")

renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name and not cell.name.upper().startswith("VIA")]
if renamed:
    sys.exit(f"gds: {len(renamed)} cells renamed in the merge, such as {' '.join(renamed[:5])}")

# without time stamps, so that a rebuild gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {out}, top cell {top.name}, {top.child_instances()} instances, "
      f"{len(list(top.each_child_cell()))} masters, abstract {' '.join(sorted(abstract))}")
