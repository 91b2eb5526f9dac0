# Layout picture of a GDS, metal layers only

import pya

colors = {19: 0x3050ff, 20: 0xff3030, 30: 0x20b020, 40: 0xd0a000, 50: 0xb030c0, 60: 0x00a0a0}

# Show each metal layer in its own colour
view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in colors and info.datatype == 0:
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/0@1"
        props.fill_color = colors[info.layer]
        props.frame_color = colors[info.layer]
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)

# Draw the whole cell
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.save_image(png, 2400, 1200)
print("picture:", gds, "->", png)
