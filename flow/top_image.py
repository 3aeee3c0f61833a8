import pya

# Top routing on M6 and M7 and the channels' M2 to M5, each in its own colour. Cell layers
# and M1 would hide the wires.
COLOURS = {20: 0x3060ff, 30: 0x30c030, 40: 0xff4040, 50: 0xffd020, 60: 0x40e0e0, 70: 0xe040e0}

# Marker layers for the floorplan objects: (layer, colour, dither pattern)
MARKERS = {
    "outlines": (1001, 0xffffff, 1),
    "keepout": (1002, 0xff8000, 5),
    "channels": (1003, 0x80ff80, 9),
}


def boxes(text):
    for item in text.split(";"):
        if item:
            x1, y1, x2, y2 = (float(value) for value in item.split(","))
            yield pya.DBox(x1, y1, x2, y2)


view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
# Only the top cell's own shapes are drawn, so the partitions' wiring does not hide the top's.
# Level 0 would draw the top cell's frame alone.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    colour = COLOURS.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()

layout = view.cellview(0).layout()
top = layout.top_cell()
texts = {"outlines": outlines, "keepout": keepout, "channels": channels}
for name, (number, colour, dither) in MARKERS.items():
    index = layout.layer(pya.LayerInfo(number, 0, name))
    for box in boxes(texts[name]):
        top.shapes(index).insert(box)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.dbbox()
width = 1600
height = max(300, int(width * box.height() / box.width()))
view.save_image(png, width, height)
