# Routed layout picture with the ECO's cells marked

import os

import pya

build = globals().get("build", "build/eco/saturation/flow")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Read the cells that the ECO added or used
cells = []
with open(f"{build}/eco_cells.txt") as listing:
    for line in listing:
        name, master, x0, y0, x1, y1 = line.split()
        cells.append((name, master, float(x0), float(y0), float(x1), float(y1)))
if not cells:
    raise SystemExit("eco_image: no cells listed")
print(f"eco_image: {len(cells)} cells to mark")

# Mark each cell on a layer of its own
# A cell is a few microns wide, so each mark is a black square of 16 um
# around it, to stay visible over the routing in a picture of the whole die.
view = pya.LayoutView()
view.load_layout(f"{build}/final.gds", True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layout = view.cellview(0).layout()
top = view.cellview(0).cell
mark_layer = layout.layer(1000, 0)
marks = top.shapes(mark_layer)
for name, master, x0, y0, x1, y1 in cells:
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    box = pya.DBox(cx - 8, cy - 8, cx + 8, cy + 8)
    marks.insert(pya.DPath([pya.DPoint(box.left, box.bottom), pya.DPoint(box.right, box.bottom),
                            pya.DPoint(box.right, box.top), pya.DPoint(box.left, box.top),
                            pya.DPoint(box.left, box.bottom)], 3.0))
props = pya.LayerPropertiesNode()
props.source = "1000/0@1"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
props.name = "ECO cells"
view.insert_layer(view.end_layers(), props)

# Draw the whole die and the area of the new cells
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(f"{build}/final_eco.png", 2400, 1500)
print("eco_image: wrote", f"{build}/final_eco.png")
view.save_image(f"{build}/final_eco_small.png", 800, 500)
print("eco_image: wrote", f"{build}/final_eco_small.png")
left = min(c[2] for c in cells) - 40
bottom = min(c[3] for c in cells) - 40
right = max(c[4] for c in cells) + 40
top_edge = max(c[5] for c in cells) + 40
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
view.save_image(f"{build}/final_eco_zoom.png", 1000, 1000)
print("eco_image: wrote", f"{build}/final_eco_zoom.png")
