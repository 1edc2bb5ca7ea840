# Layout pictures

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
build = f"build/{level}"
kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# Draw the routed layers from the stream once ROUTED is set
# Each metal gets its own colour, lower layers underneath, and the cells' own layers are left out.
if os.environ.get("ROUTED"):
    stream = f"{build}/6_final.gds"
    metals = [("M1", 19, 0x909090), ("M2", 20, 0x1f77b4), ("M3", 30, 0x2ca02c), ("M4", 40, 0xd62728),
              ("M5", 50, 0x9467bd), ("M6", 60, 0xff7f0e), ("M7", 70, 0x8c564b)]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(stream, True)
    for name, number, colour in metals:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    height = 2000
    width = int(height * box.width() / box.height()) + 40
    output = f"{build}/{level}_routed.png"
    view.save_image_with_options(output, width, height, 0, 1, 0, db.DBox(), False)
    print(f"image: drew {' '.join(name for name, _, _ in metals)} of {stream}, wrote {output}")
    raise SystemExit(0)

# Colour groups, matched on instance names in this order
groups = [
    ("southbound slot", r"^(ring_sb_out|u_slot_south)", 0xd62728),
    ("northbound slot", r"^(ring_nb_out|u_slot_north)", 0xff7f0e),
    ("inject queue", r"^(u_inject_queue|inject_flit)", 0x1f77b4),
    ("southbound eject queue", r"^u_eject_south", 0x2ca02c),
    ("northbound eject queue", r"^u_eject_north", 0x17becf),
    ("agent port", r"^(u_agent_port|agent_tx_flit|agent_rx)", 0x9467bd),
    ("snoop table and reservation", r"^(u_snoop_table|u_reserve)", 0xbcbd22),
    ("taps", r"^(TAP|PHY)", 0x404040),
    ("other logic", r"", 0xc8c8c8),
]

# Read the cell sizes from the kit
sizes = {}
for path in glob.glob(os.path.join(kit_lef, "asap7sc7p5t_28_*_1x_220121a.lef")):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, the pins and the placed cells from the DEF
with open(f"{build}/3_2_place.def") as def_file:
    text = def_file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
pins = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
print(f"image: {len(components)} cells and {len(pins)} pins from the DEF")

# Draw each group on a layer of its own
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(level)
layers = [layout.layer(index + 1, 0) for index in range(len(groups) + 2)]
patterns = [re.compile(pattern) for _, pattern, _ in groups]
counts = [0] * len(groups)
for name, master, x, y, orient in components:
    name = name.replace("\\", "")
    width, height = sizes.get(master, (0.0, 0.0))
    width = int(round(width * units))
    height = int(round(height * units))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    for index, pattern in enumerate(patterns):
        if pattern.search(name):
            top.shapes(layers[index]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
            counts[index] += 1
            break
die_layer = layers[len(groups)]
pin_layer = layers[len(groups) + 1]
top.shapes(die_layer).insert(db.Box(*die))
for x0, y0, x1, y1, x, y in pins:
    x, y = int(x), int(y)
    grow = units // 5
    top.shapes(pin_layer).insert(db.Box(x + int(x0) - grow, y + int(y0) - grow, x + int(x1) + grow, y + int(y1) + grow))
for (label, _, _), count in zip(groups, counts):
    print(f"image: {count:6d} {label}")

# Render with a fill colour per group
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name(level), index)
for number, (_, _, colour) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, colour, dither in ((len(groups) + 1, 0x000000, 1), (len(groups) + 2, 0x000000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = 2000
width = int(height * (die[2] - die[0]) / (die[3] - die[1])) + 40
output = f"{build}/{level}_placed.png"
view.save_image_with_options(output, width, height, 0, 1, 0, db.DBox(), False)
print(f"image: wrote {output}")
