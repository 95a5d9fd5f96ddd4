# Usage: klayout -zz -rd def=FINAL.def -rd out=X.gds -rd platform=PLATFORM_DIR -r flow/merge_gds.py
import sys
import pya

platform = globals()["platform"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs += [f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeregfile_64x64.lef"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]

# LAYOUT FROM DEF
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
# Cells come in as empty placeholders that the cell GDS fills.
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CELL GDS
for path in cell_gds:
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(path, gds_options)

# The SRAM abstracts have no GDS, as in a stock flow; every other cell must have geometry.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.is_empty() is False:
        continue
    if cell.name.startswith("fakeram") or cell.name.startswith("fakeregfile"):
        continue
    if cell.parent_cells() > 0:
        empty.append(cell.name)
if empty:
    print("merge_gds: cells without geometry: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(globals()["out"])
print(f"merge_gds: wrote {globals()['out']}")
