# Usage: klayout -zz -rd def=X.def -rd png=X.png -rd platform=PLATFORM_DIR -r scripts/picture.py
import pya

platform = globals()["platform"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs += [f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeregfile_64x64.lef"]

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Hides the supply mesh and the outline hatching, which would cover the cells.
for layer in view.each_layer():
    if layer.source_layer in (80, 85, 90, 75, 235, 100):
        layer.visible = False
view.zoom_fit()
view.save_image(globals()["png"], 1400, 900)
