# Placement pictures

import os
import struct
import zlib

import pya

build = globals().get("build", "build/flow")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# Draw the placed layout from the DEF and the kit LEFs
print("layout_image: reading", f"{build}/4_place.def")
with open(f"{build}/4_place.lefs") as file:
    lefs = [line.strip() for line in file if line.strip()]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
view = pya.LayoutView()
view.load_layout(f"{build}/4_place.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(f"{build}/4_place.png", 2400, 1500)
print("layout_image: wrote", f"{build}/4_place.png")

# Draw the density map, white at 0 and dark red at 100%
print("layout_image: reading", f"{build}/place_density_map.csv")
bins = {}
with open(f"{build}/place_density_map.csv") as file:
    header = dict(next(file).strip().split(",") for _ in range(3))
    for line in file:
        column, row, value = line.strip().split(",")
        bins[int(column), int(row)] = float(value)
columns, rows, scale = int(header["columns"]), int(header["rows"]), 20
width, height = columns * scale, rows * scale
pixels = bytearray(width * height * 3)
for y in range(height):
    for x in range(width):
        value = min(bins.get((x // scale, rows - 1 - y // scale), 0.0), 1.0)
        offset = (y * width + x) * 3
        pixels[offset:offset + 3] = bytes((255 - int(95 * value), int(255 * (1 - value)), int(255 * (1 - value))))
write_png(f"{build}/4_place_density.png", width, height, pixels)
print("layout_image: wrote", f"{build}/4_place_density.png")
