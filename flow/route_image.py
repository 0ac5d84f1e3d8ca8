# Routed layout picture

import os

import pya

build = globals().get("build", "build/flow")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Draw the GDS with the kit's layer colours
print("route_image: reading", f"{build}/final.gds")
view = pya.LayoutView()
view.load_layout(f"{build}/final.gds", True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(f"{build}/final.png", 2400, 1500)
print("route_image: wrote", f"{build}/final.png")

# Draw a small copy for the README
view.save_image(f"{build}/final_small.png", 800, 500)
print("route_image: wrote", f"{build}/final_small.png")
