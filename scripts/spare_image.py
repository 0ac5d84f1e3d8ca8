# Routed layout picture with the spare groups marked

import os

import pya

build = globals().get("build", "build/flow")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Read the groups from the spare list
groups = []
with open(f"{build}/spare_list.txt") as listing:
    for line in listing:
        fields = line.split()
        if fields and fields[0] == "group":
            groups.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
if not groups:
    raise SystemExit("spare_image: no group in the spare list")
print(f"spare_image: {len(groups)} spare groups")

# Mark each group with a square outline
# A group is about 52 x 8 um, so each mark is a square of 40 um around its
# centre, to stay visible over the routing in a picture of the whole die.
view = pya.LayoutView()
view.load_layout(f"{build}/final.gds", True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = top.shapes(layout.layer(1001, 0))
for name, kind, x, y in groups:
    points = [pya.DPoint(x - 20, y - 20), pya.DPoint(x + 20, y - 20), pya.DPoint(x + 20, y + 20),
              pya.DPoint(x - 20, y + 20), pya.DPoint(x - 20, y - 20)]
    marks.insert(pya.DPath(points, 4.0))
props = pya.LayerPropertiesNode()
props.source = "1001/0@1"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
props.name = "spare groups"
view.insert_layer(view.end_layers(), props)

# Draw the whole die and one middle-row gap
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(f"{build}/final_spares.png", 2400, 1500)
print("spare_image: wrote", f"{build}/final_spares.png")
view.save_image(f"{build}/final_spares_small.png", 800, 500)
print("spare_image: wrote", f"{build}/final_spares_small.png")
gap = next(group for group in groups if group[1] == "gap")
view.zoom_box(pya.DBox(gap[2] - 60, gap[3] - 60, gap[2] + 60, gap[3] + 60))
view.save_image(f"{build}/final_spares_gap.png", 1000, 1000)
print("spare_image: wrote", f"{build}/final_spares_gap.png")
