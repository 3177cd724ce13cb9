###############################################################################
# finish.py  GDS merge of the routed block
###############################################################################

import glob
import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# Reader settings
# -----------------------------------------------------------------------------

# platform_dir, def_file, out_file, top and black_boxes are set on the
# command line. The technology's LEF paths count from the DEF's folder, and
# a missing LEF costs every via with a warning only, so all LEFs are named
# in full here.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] \
    + [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] \
    + sorted(glob.glob(os.path.join(platform_dir, "lef", "fakeram*.lef")))

cell_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# -----------------------------------------------------------------------------
# Routed block
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
block = layout.cell(top)
if block is None:
    sys.exit(f"finish: {def_file} has no cell {top}")

# Cell names that the kit draws; their LEF abstracts give way to the drawings.
drawn = set()
for name in cell_files:
    library = pya.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name for index in block.called_cells()}
boxes = re.compile(black_boxes)
for name in used:
    if name in drawn or boxes.fullmatch(name):
        layout.cell(name).clear()

for name in cell_files:
    layout.read(name)

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

# Only the block's own tree is written, so that the libraries' unused cells
# stay out of the file.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(block)

faults = 0
kept = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if boxes.fullmatch(cell.name):
            kept += 1
        else:
            print(f"finish: {cell.name} has no layout")
            faults += 1
    elif cell.parent_cells() == 0:
        print(f"finish: {cell.name} is placed nowhere")
        faults += 1

missing = sorted(name for name in used if name not in drawn and not boxes.fullmatch(name) and not name.startswith("VIA"))
for name in missing:
    print(f"finish: {name} is neither drawn by the kit nor a black box")
faults += len(missing)

print(f"finish: {sum(1 for _ in result.each_cell()) - 1} cells under {top}, {kept} black boxes, {faults} faults")
if faults:
    sys.exit(1)
result.write(out_file)
print(f"finish: wrote {out_file}")
