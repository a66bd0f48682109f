# GDS stream-out
# klayout -zz -r gds.py -rd platform=DIR -rd in_def=DEF -rd out=GDS
import re
import sys

import pya

design = "xbar"
black_boxes = re.compile(r"fake.*")
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the technology file counts them
# from the DEF's folder and the vias would be lost without a word.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
print(f"gds: reading {in_def}")
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Empty the LEF cells so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep only the design's tree
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Check that every cell has a layout
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"gds: {cell.name} kept as a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"gds: wrote {out}, {result.cells()} cells")
