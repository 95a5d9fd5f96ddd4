# Usage: klayout -zz -rd def=X.def -rd png=X.png -rd platform=PLATFORM_DIR -r scripts/picture.py
import pya

platform = globals()["platform"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs += [f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeregfile_64x64.lef"]

# LAYOUT
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.create_other_layers = True
# The cells take their geometry from the LEF, not from a GDS named by FOREIGN.
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)

# MACROS
# Macro outlines go on a layer of their own, so that they stand apart from the cells.
top = layout.top_cell()
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram") or name.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(instance.bbox())
        macros += 1
if macros == 0:
    raise SystemExit("picture: no macros in the DEF")
outlines = [info for info in layout.layer_infos() if info.name == "OUTLINE"]
if not outlines:
    raise SystemExit("picture: no cell outlines in the DEF")
# The die's own outline would cover the cells.
top.shapes(layout.layer(outlines[0])).clear()

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# LAYERS
# Only M8 and M9 are drawn of the wiring: they carry the grid alone, and signal wires
# would cover the cells at this scale.
view.clear_layers()


def show(source, fill, frame, dither, transparent=False):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.transparent = transparent
    view.insert_layer(view.end_layers(), props)


show(f"{outlines[0].layer}/{outlines[0].datatype}", 0x9ecae1, 0x9ecae1, 0)
show("1000/0", 0x54278f, 0x3f007d, 0)
show("80/0", 0xe31a1c, 0xe31a1c, 0, True)
show("90/0", 0xfd8d3c, 0xfd8d3c, 0, True)

view.zoom_fit()
view.save_image(globals()["png"], 1600, 1000)
print(f"picture: wrote {globals()['png']}")
