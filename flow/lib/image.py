import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLOCKAGE (1/0)"

view = pya.LayoutView(True)
view.load_layout(os.environ["DEF"], options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Taps are on every row and hide the cells between them.
taps = [inst for inst in top.each_inst() if inst.cell.name.startswith("TAPCELL")]
for inst in taps:
    inst.delete()

# Cell and macro outlines, filled, and the blockages, without metal. The die's
# own outline is drawn as a frame.
view.clear_layers()
outline = layout.find_layer("OUTLINE")
die = top.bbox()
top.shapes(outline).clear()
colours = {"OUTLINE": 0x3070d0, "PLACEMENT_BLOCKAGE": 0xd04040}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colours[info.name]
    properties.frame_color = colours[info.name]
    properties.dither_pattern = 0 if info.name == "OUTLINE" else 2
    view.insert_layer(view.end_layers(), properties)

frame = pya.LayerPropertiesNode()
frame.source_layer_index = layout.insert_layer(pya.LayerInfo("DIE"))
top.shapes(frame.source_layer_index).insert(pya.Box(die))
frame.frame_color = 0xffffff
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "2400")), int(os.environ.get("HEIGHT", "1600")))
