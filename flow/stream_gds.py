import os
import sys

import pya

def_path, gds_path, kit_dir, top = sys.argv[1:5]
kit_dir = os.path.abspath(kit_dir)

technology = pya.Technology()
technology.load(f"{kit_dir}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{kit_dir}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{kit_dir}/lef/sg13g2_tech.lef",
    f"{kit_dir}/lef/sg13g2_stdcell.lef",
    f"{kit_dir}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{kit_dir}/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The DEF reader makes an abstract of every cell from its LEF. Those are
# emptied and the kit's GDS fills them, while the vias that the reader made
# are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in ("sg13g2_stdcell.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds"):
    layout.read(f"{kit_dir}/gds/{gds}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell that the block places must have layout. Some leaf cells inside
# the SRAM layouts are empty by design and are not checked.
errors = 0
top_cell = result.cell(top)
placed = {result.cell(instance.cell_index).name for instance in top_cell.each_inst()}
for name in sorted(placed):
    if result.cell(name).is_empty():
        print(f"STREAM ERROR cell {name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"STREAM ERROR orphan cell {cell.name}")
        errors += 1
tops = [cell.name for cell in result.top_cells()]
if tops != [top]:
    print(f"STREAM ERROR top cells {tops}, not {top} alone")
    errors += 1

# TopMetal2 (134) and TopVia2 (133) belong to the chip, in every datatype and
# at every level of the hierarchy.
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer in (133, 134) and not top_cell.begin_shapes_rec(index).at_end():
        print(f"STREAM ERROR shapes on layer {info.layer}/{info.datatype}")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_path)
print(f"STREAM wrote {os.path.basename(gds_path)}, top cell {top}, nothing on TopMetal2, {sum(1 for _ in result.each_cell())} cells")
