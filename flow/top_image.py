# Top level placement picture

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
build = f"build/{level}"
kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# Colour groups, matched on master names first, then on instance names in this order
groups = [
    ("cluster stop tiles", "master", r"^ring_tile$", 0xd8d8e8),
    ("directory SRAMs", "master", r"^fakeram", 0x8c564b),
    ("bridge stop", "name", r"^(u_bridge|ring_sb\[|ring_arrival)", 0xd62728),
    ("directory", "name", r"^(u_directory|dir_)", 0x1f77b4),
    ("mesh port", "name", r"^(u_mesh_port|mesh_)", 0x2ca02c),
    ("registers and divider", "name", r"^(u_regs|u_clock_divider|axi_|divided)", 0x9467bd),
    ("taps", "name", r"^(TAP|PHY)", 0x404040),
    ("other logic and buffers", "name", r"", 0xa0a0a0),
]

# Read the cell and macro sizes from their LEFs
lefs = glob.glob(os.path.join(kit_lef, "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [os.path.join(kit_lef, "fakeram_256x64.lef")]
lefs += [path for path in ("build/ring_tile/ring_tile.lef", f"{build}/ring_tile_early.lef") if os.path.exists(path)][:1]
sizes = {}
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed cells from the DEF
stage = os.environ.get("STAGE", "3_2_place")
with open(f"{build}/{stage}.def") as def_file:
    text = def_file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
print(f"image: {len(components)} cells and macros from the DEF")

# Cut the strip at the two channels nearest its thirds, to be drawn as three rows
tile_bottoms = sorted(int(y) for name, master, x, y, orient in components if master == "ring_tile")
tile_height = int(round(sizes["ring_tile"][1] * units))
channels = [(bottom + tile_height + above) // 2 for bottom, above in zip(tile_bottoms, tile_bottoms[1:])]
length = die[3] - die[1]
cuts = [min(channels, key=lambda y: abs(y - die[1] - length * part / 3)) for part in (1, 2)]
bounds = [die[1]] + cuts + [die[3]]
gap = (die[2] - die[0]) // 2


# Turn each part of the strip a quarter clockwise, so that north is on the right and west on top, and stack
# the parts with the north end in the top row
def turned(x0, y0, x1, y1):
    centre = (y0 + y1) / 2
    part = max(index for index in range(3) if bounds[index] <= centre or index == 0)
    row = 2 - part
    shift = bounds[part] - die[1]
    drop = row * (die[2] - die[0] + gap)
    return db.Box(y0 - shift, -x1 - drop, y1 - shift, -x0 - drop)


# Draw each group on a layer of its own
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(level)
layers = [layout.layer(index + 1, 0) for index in range(len(groups) + 1)]
patterns = [(kind, re.compile(pattern)) for _, kind, pattern, _ in groups]
counts = [0] * len(groups)
for name, master, x, y, orient in components:
    name = name.replace("\\", "")
    width, height = sizes.get(master, (0.0, 0.0))
    width = int(round(width * units))
    height = int(round(height * units))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    for index, (kind, pattern) in enumerate(patterns):
        if pattern.search(master if kind == "master" else name):
            top.shapes(layers[index]).insert(turned(int(x), int(y), int(x) + width, int(y) + height))
            counts[index] += 1
            break
for part in range(3):
    top.shapes(layers[len(groups)]).insert(turned(die[0], bounds[part], die[2], bounds[part + 1]))
for (label, _, _, _), count in zip(groups, counts):
    print(f"image: {count:6d} {label}")

# Render with a fill colour per group and the die outline in black
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name(level), index)
for number, (_, _, _, colour) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"{len(groups) + 1}/0@{index + 1}"
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
longest = max(bounds[part + 1] - bounds[part] for part in range(3))
width = 3000
height = int(width * (3 * (die[2] - die[0]) + 2 * gap) / longest) + 20
output = os.environ.get("OUTPUT", f"{build}/{level}_placed.png")
view.save_image_with_options(output, width, height, 0, 1, 0, db.DBox(), False)
print(f"image: wrote {output}")
