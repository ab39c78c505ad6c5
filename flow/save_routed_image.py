# Routed design picture

import os

import pya

gds = os.environ["FINAL_GDS"]
image = os.environ["ROUTED_IMAGE"]

# Read the merged GDS and show the signal metals from M2 to M7 over the macros' outlines
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
layout = view.active_cellview().layout()
print(f"save_routed_image: read {gds}, top cell {layout.top_cell().name}")

metals = [
    (20, 0xa0a0a0),
    (30, 0x40a040),
    (40, 0x3060d0),
    (50, 0xd0a020),
    (60, 0xc03030),
    (70, 0x8040c0),
]
view.clear_layers()
for number, colour in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

# Draw the macros' boundary layer as outlines
outline = pya.LayerPropertiesNode()
outline.source = "235/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 820)
print(f"save_routed_image: wrote {image}")
