# klayout -zz -r flow/layout_image.py -rd lefs="ABSOLUTE LEF PATHS" -rd design=FILE -rd image=FILE [-rd layers="M2 M3"] [-rd style=final]
# LEF paths that are not absolute count from the DEF's folder.
import pya

try:
    final = style == "final"
except NameError:
    final = False

try:
    shown = tuple(layers.split())
except NameError:
    shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN", "M4.OBS", "RVTN.OBS", "M1.PIN")
    if final:
        shown = ("M2", "M3")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# In the final style, layers names the signal routing drawn faintly. Power straps go to
# layers such as M6.POWER and stay hidden unless named there.
if final:
    options.lefdef_config.special_routing_suffix = ".POWER"
    options.lefdef_config.special_routing_datatype = 10

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# Layers as read
if not final:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        properties.visible = properties.source.split(" ")[0] in shown
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(image, 1000, 1200)

else:
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}

    # Logic cells apart from fillers
    indexes["LOGIC"] = layout.layer(pya.LayerInfo(1000, 0, "LOGIC"))
    non_logic = ("fakeram", "FILLER", "DECAP", "TAPCELL")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(non_logic):
            cell.shapes(indexes["LOGIC"]).insert(cell.shapes(indexes["OUTLINE"]))

    # Macro names
    indexes["NAMES"] = layout.layer(pya.LayerInfo(1001, 0, "NAMES"))
    for cell in layout.each_cell():
        if not cell.name.startswith("fakeram"):
            continue
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            name = instance.property(1) or cell.name
            bank = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_")
            text = pya.DText(bank, pya.DTrans(pya.DTrans.R90, instance.dbbox().center()))
            text.size = 3
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(indexes["NAMES"]).insert(text)

    # Later entries are drawn on top. Hierarchy levels 0 to 1 take the top cell only, which
    # keeps via cells and the cells' own outlines out; 1 to 2 take the cells one level down.
    def draw(name, levels, fill, pattern, frame=0, width=0, transparent=False):
        if name not in indexes:
            return
        info = layout.get_info(indexes[name])
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.set_lower_hier_level(levels[0], False)
        properties.set_upper_hier_level(levels[1], False)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    # Final style
    view.clear_layers()
    draw("OUTLINE", (1, 2), 0x16221f, 0)
    draw("LOGIC", (1, 2), 0x2f5a52, 0)
    for name in shown:
        draw(name, (0, 1), 0x8a7a50, 3, transparent=True)
    draw("M4.OBS", (1, 2), 0x3fa9d6, 0, 0xd8f0ff, 1)
    draw("OUTLINE", (0, 1), 0, 1, 0xe0e0e0, 2)
    draw("NAMES", (0, 1), 0, 1, 0x102030, 1)
    view.set_config("background-color", "#0c1014")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")

    # Die with a small margin, 1000 pixels wide
    die = top.dbbox(indexes["OUTLINE"])
    margin = 3
    height = round(1000 * (die.height() + 2 * margin) / (die.width() + 2 * margin))
    view.save_image_with_options(image, 1000, height, 0, 2, 0, die.enlarged(margin, margin), False)
