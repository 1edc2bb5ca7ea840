# Stream out the final layout

import glob
import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = f"build/{level}"
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
definition = f"{build}/6_final.def"
output = f"{build}/6_final.gds"

# Find the cell flavours that the layout uses
with open(definition) as def_file:
    text = def_file.read()
flavours = sorted(set(re.findall(r"_ASAP7_75t_(L|R|SL)\b", text)))
print(f"gds: cell flavours {' '.join(flavours)} in {definition}")

# Read the DEF with the kit's layer map and absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses its
# vias with only a warning, so the LEFs are given here in full.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout/asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "lef/asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
macros = {}
if level == "pequin_rms":
    lefs += [os.path.join(kit, "lef/fakeram_256x64.lef"), "build/ring_tile/ring_tile.lef"]
    macros["ring_tile"] = "build/ring_tile/6_final.gds"
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(level)
print(f"gds: read {definition}, {top.child_instances()} cell instances")

# Replace each cell's LEF outline by the kit's layout, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(kit, f"gds/asap7sc7p5t_28_{flavour}_220121a.gds"))

# Read each hardened block's stream over its abstract
# Its standard cells and vias replace the ones of the same name, which the same kit and rules made.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, stream in macros.items():
    layout.read(stream, block_options)
    print(f"gds: read {name} from {stream}")

# Copy the top cell and what it instantiates into a clean layout
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(level).copy_tree(top)
# The directory SRAMs have no layout in the kit, and stay as empty cells of their abstract's name
empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    print(f"gds: {len(empty)} cells without layout ({' '.join(empty[:10])}), {len(orphans)} orphans")
    sys.exit(1)

streamed.write(output)
print(f"gds: wrote {output}, {streamed.cells()} cells")
