# usage: python3 scripts/heat_map.py TILES IMAGE
# TILES holds "die W H", "scale TITLE", "memory X0 Y0 X1 Y1", and for each panel a line
# "panel TITLE" followed by "tile X0 Y0 X1 Y1 PERCENT" lines, all in um
import sys
import klayout.db as db
import klayout.lay as lay

source, image = sys.argv[1:3]
die = None
scale_title = "percent"
memories = []
panels = []
for number, line in enumerate(open(source), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "die":
        die = [float(value) for value in words[1:3]]
    elif words[0] == "memory":
        memories.append([float(value) for value in words[1:5]])
    elif words[0] == "scale":
        scale_title = " ".join(words[1:])
    elif words[0] == "panel":
        panels.append((" ".join(words[1:]), []))
    elif words[0] == "tile" and panels and len(words) == 6:
        panels[-1][1].append([float(value) for value in words[1:6]])
    else:
        sys.exit("heat_map: %s line %d not understood: %s" % (source, number, line.strip()))
if die is None or not panels or not all(tiles for title, tiles in panels):
    sys.exit("heat_map: %s has no die, panel or tile" % source)

# colour steps of 10%, over 100% in blue
colours = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013, 0x2166ac]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("heat_map")
steps = [layout.layer(index, 0) for index in range(len(colours))]
outline = layout.layer(20, 0)
memory_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)
generator = db.TextGenerator.default_generator()
text_height = 0.02 * die[0]


def write(text, x, y):
    region = generator.text(text, layout.dbu)
    scale = text_height / layout.dbu / max(region.bbox().height(), 1)
    region = region.transformed(db.ICplxTrans(scale, 0, False, 0, 0))
    region.move(round(x / layout.dbu) - region.bbox().left, round(y / layout.dbu) - region.bbox().bottom)
    top.shapes(text_layer).insert(region)


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


# panels from north to south, each with its title above
pitch = die[1] + 2.2 * text_height
for index, (title, tiles) in enumerate(panels):
    offset = -index * pitch
    write(title, 0, offset + die[1] + 0.5 * text_height)
    top.shapes(outline).insert(box(0, offset, die[0], offset + die[1]))
    for x0, y0, x1, y1 in memories:
        top.shapes(memory_layer).insert(box(x0, offset + y0, x1, offset + y1))
    for x0, y0, x1, y1, percent in tiles:
        step = min(int(percent // 10), 10) if percent <= 100 else 10
        top.shapes(steps[step]).insert(box(x0, offset + y0, x1, offset + y1))

# scale
width = die[0] / 24
bottom = -len(panels) * pitch + die[1]
for step in range(len(colours)):
    left = step * width if step < 10 else 10.5 * width
    top.shapes(steps[step]).insert(box(left, bottom, left + width, bottom + text_height))
    if step % 2 == 0 and step < 10:
        write("%d" % (10 * step), left, bottom - 1.4 * text_height)
write("100", 10 * width - 1.5 * text_height, bottom - 1.4 * text_height)
write(scale_title, 0, bottom - 2.8 * text_height)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for source_layer, colour, frame, width_px in [("%d/0" % step, colour, colour, 0) for step, colour in enumerate(colours)] + \
        [("20/0", None, 0x000000, 1), ("21/0", None, 0x000000, 2), ("22/0", 0x000000, 0x000000, 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = source_layer
    properties.frame_color = frame
    properties.width = width_px
    if colour is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = top.bbox().enlarged(round(0.01 * die[0] / layout.dbu))
pixels = 1000
view.save_image_with_options(image, pixels, round(pixels * area.height() / area.width()), 0, 1, 0,
                             area.to_dtype(layout.dbu), False)
