# klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd empty=REGEX
import glob
import re
import sys

import pya

platform = globals()["platform"]
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole, because the technology file counts them from
# the DEF's folder and would lose the vias without an error
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")),
    *(f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")),
]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell layouts from the kit, read over the LEF abstracts of the same name
libraries = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))
drawn = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

empty = re.compile(globals()["empty"])
used = {layout.cell(index).name for index in top.called_cells()}
for name in used:
    if name in drawn or empty.fullmatch(name):
        layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in libraries:
    layout.read(path, merge)

# what the libraries brought but the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

# every cell that the design places has its layout, or is named as empty
missing = sorted(name for name in used if name not in drawn and not empty.fullmatch(name)
                 and layout.cell(name).bbox().empty())
if missing:
    print(f"cells without a layout: {', '.join(missing)}", file=sys.stderr)
    sys.exit(1)
blank = sorted(name for name in used if empty.fullmatch(name))
print(f"{len(used)} cells, of which empty: {', '.join(blank)}")

layout.write(globals()["out"])
