# ----------------------------------------------------------------------
# layout_image.py  Picture of a placed database for the run records
# ----------------------------------------------------------------------

# klayout -zz -r layout_image.py -rd def=DEF -rd png=PNG
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef")]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Macro outlines on a layer of their own
macros = layout.layer(pya.LayerInfo(100, 0, "MACRO"))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "fakeregfile_128x64":
        top.shapes(macros).insert(instance.bbox())

view.add_missing_layers()
view.max_hier()
for key, value in (("text-visible", "false"), ("grid-visible", "false"), ("background-color", "#ffffff")):
    view.set_config(key, value)

# Cells, macros, blockages and signal pins only
styles = {"OUTLINE": (0x4060c0, 2), "MACRO": (0x303030, 0), "PLACEMENT_BLK": (0xe04040, 5), "M1.BLK": (0xe08020, 0)}
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    pin = ".PIN" in name and not name.startswith(("M8", "M9"))
    style = styles.get(name, (0x208020, 0) if pin else None)
    layer.visible = style is not None
    if style:
        layer.fill_color = layer.frame_color = style[0]
        layer.dither_pattern = style[1]

view.zoom_fit()
view.save_image(globals()["png"], 900, 1350)
