# Picture of a placed layout from layout_dump.tcl's outline:
# klayout -zz -r layout_image.py -rd dump=FILE -rd out=PNG [-rd width=PIXELS]
#   [-rd changes=FILE from eco_changes.tcl] [-rd window=x0,y0,x1,y1 in um]
import pya

# Cells coloured by the module they belong to, macros, taps and pins
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a, 0x637939, 0x843c39]

# Changes, bottom to top: layer, colour, frame widths in pixels for the die
# and for a window, legend text. The wide frames let a cell of a um or a pin
# of 32 nm show at the die's scale.
change_styles = [
    ("base routes", 0xf4b8b8, 1, 1, "routes before the ECO"),
    ("other nets", 0xff8c00, 1, 1, "other rerouted nets"),
    ("port nets", 0x1060e0, 1, 1, "rerouted port nets"),
    ("base places", 0xf08080, 3, 1, "pins and cells before the ECO"),
    ("resized cells", 0x00a0a0, 3, 1, "resized cells"),
    ("moved cells", 0xc000c0, 3, 1, "moved cells"),
    ("added cells", 0x00b000, 3, 1, "added cells"),
    ("moved pins", 0xe00000, 3, 2, "moved pins"),
]
change_layers = {"pin": "moved pins", "pin-base": "base places", "cell-added": "added cells",
                 "cell-moved": "moved cells", "cell-moved-base": "base places", "cell-resized": "resized cells",
                 "cell-removed": "base places", "wire-base": "base routes"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
groups = []
window = pya.DBox(*map(float, window.split(","))) if "window" in globals() else None
dimmed = "changes" in globals()


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def insert(name, box):
    if window is not None:
        box = box & window
        if box.empty():
            return
    top.shapes(layer_of(name)).insert(box)


with open(dump) as lines:
    for line in lines:
        kind, group, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "cell":
            name = "cells " + group
            if group not in groups:
                groups.append(group)
        else:
            name = kind
        if kind == "die" and window is not None:
            # Only the die's own edges, so that the window's border is not
            # taken for them
            for edge in pya.DPolygon(box).each_edge():
                edge = edge.clipped(window)
                if edge is not None:
                    top.shapes(layer_of(name)).insert(edge)
            continue
        insert(name, box)

if dimmed:
    for style in change_styles:
        layer_of(style[0])
    net_kinds = {}
    with open(changes) as lines:
        for line in lines:
            kind, name, detail, *corners = line.split()
            if kind == "net":
                net_kinds[name] = detail
            elif kind == "wire":
                insert(f"{net_kinds[name]} nets", pya.DBox(*map(float, corners)))
            elif kind in change_layers:
                insert(change_layers[kind], pya.DBox(*map(float, corners)))

# Legend in a column of its own right of the drawn part. KLayout draws text
# in a few fixed pixel sizes, so a picture over 2000 pixels wide takes the
# one of about twice the usual and a legend twice as large.
width = int(width) if "width" in globals() else 800
legend_size = 2 if width > 2000 else 1
if dimmed or window is not None:
    area = window if window is not None else top.dbbox().enlarged(0.02 * top.dbbox().width())
    legend_pixels = 310 * legend_size if dimmed else 0
    scale = area.width() / (width - legend_pixels)
    height = round(area.height() / scale)
    unit = legend_size * scale
    legend_left = area.right + 16 * unit
    if dimmed:
        shown = [style for style in reversed(change_styles) if not top.shapes(layers[style[0]]).is_empty()]
        for row, (name, colour, _, _, text) in enumerate(shown):
            middle = area.top - (24 + 26 * row) * unit
            top.shapes(layer_of(name)).insert(
                pya.DBox(legend_left, middle - 7 * unit, legend_left + 18 * unit, middle + 7 * unit))
            label = pya.DText(text, pya.DTrans(pya.DVector(legend_left + 26 * unit, middle)))
            label.valign = pya.VAlign.VAlignCenter
            top.shapes(layer_of("legend")).insert(label)
    frame = pya.DBox(area.left, area.bottom, area.right + legend_pixels * scale, area.top)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "4" if legend_size == 2 else "1")
# Legend text in black from a layer drawn white, which hides the mark
# KLayout puts at each text's origin
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
change_names = {style[0] for style in change_styles}
for name, layer in sorted(layers.items(), key=lambda item: item[0] in ("die", "macro", "pin")):
    if dimmed and name in change_names:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    if name == "legend":
        colour, pattern = 0xffffff, 0
    elif name == "die":
        colour, pattern = 0x000000, 1
    elif name == "macro":
        colour, pattern = (0xb0b0b0, 1) if dimmed else (0x404040, 2)
    elif name == "pin":
        colour, pattern = (0xc0c0c0, 0) if dimmed else (0xff0000, 0)
    elif name == "tap":
        colour, pattern = (0xececec, 0) if dimmed else (0xc0c0c0, 0)
    elif dimmed:
        colour, pattern = 0xd8d8d8, 0
    else:
        colour, pattern = palette[groups.index(name.split()[1]) % len(palette)], 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

# Changes over the dimmed layout
if dimmed:
    for name, colour, die_width, window_width, text in change_styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = window_width if window is not None else die_width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
if dimmed or window is not None:
    view.zoom_box(frame)
    view.save_image(out, width, height)
else:
    view.zoom_fit()
    box = view.box()
    view.save_image(out, width, int(width * box.height() / box.width()))
print("wrote", out)
if not dimmed:
    print("modules:", ", ".join(f"{group} #{palette[i % len(palette)]:06x}" for i, group in enumerate(groups)))
