# usage: klayout -zz -r scripts/layout_image.py -rd source=build/flow/place.def -rd image=runs/place.png
import re
import pya

platform = "/opt/orfs/flow/platforms/asap7/lef/"
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# master sizes from the kit's LEF
sizes = {}
for name in lefs:
    master = None
    for line in open(platform + name):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# placed components of the DEF, coloured by unit
units = [("u_engine0/", "#1f77b4"), ("u_engine1/", "#ff7f0e"), ("u_engine2/", "#2ca02c"),
         ("u_engine3/", "#d62728"), ("u_merger/", "#9467bd"), ("u_distributor/", "#8c564b"),
         ("u_regs/", "#e377c2"), ("", "#7f7f7f")]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("snipefly_enc")
layers = [layout.layer(index, 0) for index in range(len(units))]
memory_layer = layout.layer(20, 0)
die_layer = layout.layer(21, 0)
units_of_def = 1000.0
section = None
for line in open(source):
    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if found:
        units_of_def = float(found.group(1))
    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if found:
        x0, y0, x1, y1 = (int(v) for v in found.groups())
        top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))
    if line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section == "components":
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found or found.group(2) not in sizes:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + round(width * units_of_def), int(y) + round(height * units_of_def))
        if master.startswith("fakeregfile"):
            top.shapes(memory_layer).insert(box)
            continue
        name = name.replace("\\", "")
        for index, (prefix, colour) in enumerate(units):
            if name.startswith(prefix):
                top.shapes(layers[index]).insert(box)
                break

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (prefix, colour) in enumerate(units):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % index
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source_layer, colour in (("20/0", 0x303030), ("21/0", 0x000000)):
    props = pya.LayerPropertiesNode()
    props.source = source_layer
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if source_layer == "20/0" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 440)
