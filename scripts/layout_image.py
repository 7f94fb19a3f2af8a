import pya

lef_dir = "/opt/orfs/flow/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [lef_dir + "asap7_tech_1x_201209.lef"]
lefdef.lef_files += [lef_dir + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")]
lefdef.lef_files += [lef_dir + "fakeram_256x64.lef", lef_dir + "fakeregfile_128x64.lef"]
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# cell outlines, macro bodies, supply straps on M9, ports and soft blockages
styles = {
    "OUTLINE": ("#808080", 1, 1),
    "M4.OBS": ("#3060c0", 2, 1),
    "M9": ("#e0a020", 1, 1),
    "M4.PIN": ("#c02020", 0, 2),
    "M5.PIN": ("#c02020", 0, 2),
    "PLACEMENT_BLK": ("#20a020", 1, 2),
}
# A routed DEF shows its upper signal and clock wires too, drawn first and faint, so that the macros,
# straps and pins stay on top.
wires = {}
if "routed" in globals() and routed == "1":
    wires = {"M4": ("#a8c0f0", 3), "M5": ("#f0b890", 3), "M6": ("#c890d0", 3), "M7": ("#70b8b8", 2)}
    # With fill in every gap the cell outlines would cover the core, so only the die's outline shows.
    del styles["OUTLINE"]
layout = view.cellview(0).layout()
shown = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in styles or name in wires:
        shown[name] = index
view.clear_layers()
for name, colour_dither in wires.items():
    if name in shown:
        styles[name] = (colour_dither[0], colour_dither[1], 1)
order = [name for name in wires if name in shown] + [name for name in shown if name not in wires]
for name in order:
    index = shown[name]
    colour, dither, width = styles[name]
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_file, 900, 650)
