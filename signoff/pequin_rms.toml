# Pequin-RMS top level
include = "signoff/pequin_rms.limits.toml"
design = "designs/pequin_rms.json"
patience = 4

[files]
synth = "build/pequin_rms/1_synth.v"
odb = "build/pequin_rms/6_final.odb"
gds = "build/pequin_rms/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pequin_rms/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pequin_rms/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pequin_rms/capture.sdc"]

# Directory ways
[[macro]]
name = "fakeram_256x64"

# Cluster stop tile, hardened once
[[macro]]
name = "ring_tile"
lef = "build/ring_tile/ring_tile.lef"
gds = "build/ring_tile/6_final.gds"
lib = { slow = "build/ring_tile/ring_tile_SS.lib", fast = "build/ring_tile/ring_tile_FF.lib" }
report = "build/signoff/ring_tile/report.json"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
