import sys
import klayout.db as db
import klayout.lay as lay

# A small picture of the final routed layout: the wires of Metal2 to Metal4 as the router
# left them in the top cell, and the outlines of the SRAMs, from the flow's GDS. Cells are
# drawn without their insides.
gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
outline = layout.layer(255, 0)
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13"):
        top.shapes(outline).insert(inst.bbox())
view.min_hier_levels = 0
view.max_hier_levels = 1
colors = {(10, 0): 0x3070d0, (30, 0): 0x30a050, (50, 0): 0xd08020, (255, 0): 0x000000}
view.clear_layers()
for (layer, datatype), color in colors.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if layer == 255 else 0
    props.width = 2 if layer == 255 else 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 1200, 805)
