# Drop map picture

import os
import struct
import zlib

import numpy as np

level = os.environ["LEVEL"]
stage = os.environ.get("STAGE", "3_2_place")
build = f"build/{level}"
supply = float(os.environ.get("SUPPLY", "0.7"))
pixel = float(os.environ.get("PIXEL", "0.25"))
scale = int(os.environ.get("SCALE", "4"))
factor = float(os.environ.get("FACTOR", "1.0"))
spread = float(os.environ.get("SPREAD", "0"))
source = os.environ.get("IR_DIR")
output = os.environ.get("OUTPUT", f"{build}/{level}_ir_{stage}.png")


# Read each rail's node voltages as drops in mV, scaled by the power factor
# The grid is linear and its loads draw fixed currents, so the drop scales with the power.
def read_drops(net):
    path = f"{source}/{net}.voltage.csv" if source else f"{build}/reports/ir_{stage}_{net}.csv"
    table = np.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    drop = (supply - table[:, 2]) if net == "VDD" else table[:, 2]
    return table[:, 0], table[:, 1], drop * 1e3 * factor


rails = {net: read_drops(net) for net in ("VDD", "VSS")}
top = max(drop.max() for _, _, drop in rails.values())
width = max(x.max() for x, _, _ in rails.values()) + 1.0
height = max(y.max() for _, y, _ in rails.values()) + 1.0
print(f"image: worst drop {top:.2f} mV over both rails at {factor} times the power")


# Map a drop to a colour from blue through green and yellow to red
def colour(fraction):
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


# Draw each rail's largest drop per pixel, grey where no cell sits
panels = []
columns = int(np.ceil(width / pixel))
rows = int(np.ceil(height / pixel))
for net, (x, y, drop) in rails.items():
    grid = np.full((rows, columns), -1.0)
    column = (x / pixel).astype(int).clip(0, columns - 1)
    row = (rows - 1 - (y / pixel).astype(int)).clip(0, rows - 1)
    np.maximum.at(grid, (row, column), drop)

    # Spread nodes over empty pixels nearby when asked, so that a macro's lone node shows
    reach = int(round(spread / pixel))
    nearby = np.full_like(grid, -1.0)
    offsets = range(-reach, reach + 1) if reach else ()
    for down in offsets:
        for right in offsets:
            shifted = np.full_like(grid, -1.0)
            shifted[max(0, down):rows - max(0, -down), max(0, right):columns - max(0, -right)] = \
                grid[max(0, -down):rows - max(0, down), max(0, -right):columns - max(0, right)]
            nearby = np.maximum(nearby, shifted)
    grid = np.where(grid < 0, nearby, grid)

    picture = colour(grid / top)
    picture[grid < 0] = (230, 230, 230)
    panels.append(picture)
    print(f"image: {net} worst {drop.max():.2f} mV, mean {drop.mean():.2f} mV")

# Put the rails side by side with a colour bar from no drop at the foot to the worst at the head
gap = np.full((rows, 8, 3), 255, dtype=np.uint8)
bar = colour(np.linspace(1.0, 0.0, rows)[:, None].repeat(6, axis=1))
image = np.concatenate([panels[0], gap, panels[1], gap, bar], axis=1)
image = image.repeat(scale, axis=0).repeat(scale, axis=1)

# Write the PNG
raw = b"".join(b"\x00" + line.tobytes() for line in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"image: wrote {output} (VDD left, VSS right, colour bar 0 to {top:.2f} mV)")
