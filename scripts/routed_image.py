# usage: klayout -zz -r scripts/routed_image.py -rd gds=build/flow/final.gds -rd image=runs/route.png
import pya

# kit layer numbers of the metals, lowest first
metals = [("M1", 19, "#7f7f7f"), ("M2", 20, "#1f77b4"), ("M3", 30, "#2ca02c"),
          ("M4", 40, "#d62728"), ("M5", 50, "#9467bd"), ("M6", 60, "#ff7f0e"),
          ("M7", 70, "#17becf"), ("M8", 80, "#bcbd22"), ("M9", 90, "#e377c2")]
width = int(globals().get("width", "1800"))
height = int(globals().get("height", "480"))

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for name, number, colour in metals:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if number < 80 else 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

# memory outlines from the boundary layer
boundary = pya.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.name = "boundary"
boundary.frame_color = 0x000000
boundary.dither_pattern = 1
boundary.fill_color = 0xffffff
view.insert_layer(view.end_layers(), boundary)

view.zoom_fit()
view.save_image(image, width, height)
print(f"image: {image} {width} x {height}")
