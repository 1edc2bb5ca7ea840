# Cluster stop tile
include = "signoff/ring_tile.limits.toml"
design = "designs/ring_tile.json"

[files]
synth = "build/ring_tile/1_synth.v"
odb = "build/ring_tile/6_final.odb"
gds = "build/ring_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_tile/capture.sdc"]

# Ring ports: the hop is split at the tile edge. A ring output leaves within
# 250 ps of the clock, and the receiving tile has the rest of the period.
[[timing.port]]
name = ["ring_sb_in*", "ring_nb_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["ring_sb_out*", "ring_nb_out*"]
modes = ["func"]
output_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Agent port, as at the top
[[timing.port]]
name = ["agent*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Control, status and test ports
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
