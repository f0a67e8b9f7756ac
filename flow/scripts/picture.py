# ===========================================================================
# picture.py  Layout picture from instance outlines
# ===========================================================================

import pya

colors = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
          "#f032e6", "#bfef45", "#469990", "#9a6324", "#800000", "#808000",
          "#000075", "#fabed4", "#ffd8b1", "#aaffc3"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(boxes) as lines:
    for line in lines:
        group, *numbers = line.split()
        box = pya.DBox(*[float(number) for number in numbers])
        if group not in layers:
            layers[group] = layout.layer(len(layers), 0, group)
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)

# Die outline, macros grey, units in colour
for number, (group, layer) in enumerate(layers.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = group
    if group == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif group == "macro":
        properties.fill_color = 0x909090
        properties.frame_color = 0x404040
        properties.dither_pattern = 0
    else:
        color = int(colors[number % len(colors)][1:], 16)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
for group in layers:
    print(group)
