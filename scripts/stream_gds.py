"""Stream a DEF of zsr_chip to GDS, with the kit's layouts in place of the LEF views."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", default="zsr_chip")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"

lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", f"{sram}.lef", "bondpad_70x70.lef")
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]

# reader set-up from the platform's technology
# The LEF paths are given whole, since KLayout takes relative ones from the DEF's folder and a DEF read
# from elsewhere then loses its vias with only a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# The LEF views are emptied and the kit's layouts read into them by name. Via cells stay as the DEF made them.
views = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for cell in views:
    cell.clear()
for path in gds_files:
    layout.read(path)

# top cell and what it uses, without the libraries' unused cells
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# Some of the SRAM's own subcells are empty in the kit, so only the views are held to having a layout.
errors = 0
view_names = {cell.name for cell in views}
for cell in result.each_cell():
    if cell.is_empty() and cell.name in view_names:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.cell_index() != result_top.cell_index():
        print(f"ERROR cell {cell.name} is not under {args.top}")
        errors += 1

via_cells = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
instances = sum(1 for _ in result_top.each_inst())
print(f"{args.top}: {instances} instances, {result.cells()} cells, {via_cells} via cells")
if errors:
    sys.exit(f"{errors} errors, no GDS written")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
result.write(args.out)
print(f"wrote {args.out}")
