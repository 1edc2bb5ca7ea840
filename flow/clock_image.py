# Top level clock net picture

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
build = f"build/{level}"
kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# Net classes, matched on net names in this order, and the macros under them
net_groups = [
    ("trunk and tile feeds", r"^(clk$|clock_(trunk|tile|pin))", 0xd62728),
    ("region and gate feeds", r"^clock_(region|gate_feed)", 0xff7f0e),
    ("channel and band groups", r"^clock_(channel|band|group|leaf)", 0x2ca02c),
    ("other clock nets", r"", 0x1f77b4),
]
macro_groups = [
    ("cluster stop tiles", r"^ring_tile$", 0xe4e4ee),
    ("directory SRAMs", r"^fakeram", 0xd9c4bd),
]

# Read the macro sizes from their LEFs
sizes = {}
for path in [os.path.join(kit_lef, "fakeram_256x64.lef"), "build/ring_tile/ring_tile.lef"]:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, the macros and the clock nets' wires from the DEF
stage = os.environ.get("STAGE", "6_final")
with open(os.environ.get("DEF", f"{build}/{stage}.def")) as def_file:
    text = def_file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"- (\S+) (ring_tile|fakeram\S*)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
nets_text = text[text.index("\nNETS "):text.index("END NETS")]
clock_nets = []
for block in nets_text.split(";\n"):
    if "+ USE CLOCK" not in block:
        continue
    name = block.split()[1].replace("\\", "")
    segments = []
    for route in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \)| \S+)*)", block):
        points = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", route.group(2)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        segments += list(zip(points, points[1:]))
    clock_nets.append((name, segments))
print(f"image: {len(clock_nets)} clock nets, {sum(len(s) for _, s in clock_nets)} wire segments")
if not any(segments for _, segments in clock_nets):
    raise SystemExit("image: no routed clock wire in the DEF")

# Cut the strip at the two channels nearest its thirds, to be drawn as three rows
tile_bottoms = sorted(int(y) for name, master, x, y, orient in components if master == "ring_tile")
tile_height = int(round(sizes["ring_tile"][1] * units))
channels = [(bottom + tile_height + above) // 2 for bottom, above in zip(tile_bottoms, tile_bottoms[1:])]
length = die[3] - die[1]
cuts = [min(channels, key=lambda y: abs(y - die[1] - length * part / 3)) for part in (1, 2)]
bounds = [die[1]] + cuts + [die[3]]
gap = (die[2] - die[0]) // 2


# Turn each part of the strip a quarter clockwise, north on the right, and stack the parts north end on top
def turned(x0, y0, x1, y1):
    centre = (y0 + y1) / 2
    part = max(index for index in range(3) if bounds[index] <= centre or index == 0)
    row = 2 - part
    shift = bounds[part] - die[1]
    drop = row * (die[2] - die[0] + gap)
    return db.Box(y0 - shift, -x1 - drop, y1 - shift, -x0 - drop)


# Draw the macros, then each net class on a layer of its own, wires widened to be seen
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(level)
colours = [colour for _, _, colour in macro_groups] + [colour for _, _, colour in net_groups] + [0x000000]
layers = [layout.layer(index + 1, 0) for index in range(len(colours))]
for name, master, x, y, orient in components:
    width, height = (int(round(size * units)) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    index = next(index for index, (_, pattern, _) in enumerate(macro_groups) if re.search(pattern, master))
    top.shapes(layers[index]).insert(turned(int(x), int(y), int(x) + width, int(y) + height))
half = units // 4
counts = [0] * len(net_groups)
for name, segments in clock_nets:
    index = next(index for index, (_, pattern, _) in enumerate(net_groups) if re.search(pattern, name))
    counts[index] += 1
    for (x0, y0), (x1, y1) in segments:
        box = turned(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        top.shapes(layers[len(macro_groups) + index]).insert(box)
for (label, _, _), count in zip(net_groups, counts):
    print(f"image: {count:6d} {label}")
for part in range(3):
    top.shapes(layers[-1]).insert(turned(die[0], bounds[part], die[2], bounds[part + 1]))

# Render the macros filled, the wires solid and the die outline in black
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name(level), index)
for number, colour in enumerate(colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if number == len(colours) - 1 else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
longest = max(bounds[part + 1] - bounds[part] for part in range(3))
width = 3000
height = int(width * (3 * (die[2] - die[0]) + 2 * gap) / longest) + 20
output = os.environ.get("OUTPUT", f"{build}/{level}_clock_nets.png")
view.save_image_with_options(output, width, height, 0, 1, 0, db.DBox(), False)
print(f"image: wrote {output}")
