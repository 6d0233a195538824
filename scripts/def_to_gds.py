# GDS of the block from its final DEF and the kit's cell layouts, run by klayout -zz -rd NAME=VALUE
import fnmatch
import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
def_file = os.path.abspath(globals()["def"])
gds_file = os.path.abspath(gds)
allowed_empty = empty_cells.split()
block_lef_files = [os.path.abspath(path) for path in globals().get("block_lefs", "").split()]
block_gds_files = [os.path.abspath(path) for path in globals().get("block_gds", "").split()]

# Layer map and pin purpose from the kit's technology file, with the LEF files named in full,
# since the file's own paths count from wherever the DEF lies.
technology = pya.Technology.technology_from_xml(open(os.path.join(platform, "KLayout", "asap7.lyt")).read())
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x128.lef")] + block_lef_files

# Cells and hardened blocks take their layout from their GDS and never from their LEF abstract.
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + block_gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

block = pya.Layout()
block.read(def_file, options)
top = block.top_cell()

# Cells without a layout may only be the macro abstracts.
empty = [cell.name for cell in block.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)[:20]))

# Pin shapes are read on datatype 251, and the rule deck reads metal on datatype 0 only.
for index in block.layer_indexes():
    info = block.get_info(index)
    if info.datatype == 251:
        metal = block.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(index))

block.write(gds_file)
print(f"gds: {gds_file}, {len(empty)} empty macro cells: {' '.join(sorted(empty))}")
