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

# The top's RTL, which the bench builds around the tile, holds the directory SRAMs
[[macro]]
name = "fakeram_256x64"

# Header bits that the agent port fixes
[[allow]]
what = "constant_output"
names = ["agent_tx_flit[256]", "agent_tx_flit[257]", "agent_tx_flit[258]", "agent_tx_flit[259]",
         "agent_tx_flit[260]", "agent_tx_flit[261]", "agent_tx_flit[262]", "agent_tx_flit[287]"]
reason = "the agent port drives the valid bit high and the reservation field low on every delivered flit"

[[allow]]
what = "unread_input"
names = ["agent_rx_flit[256]", "agent_rx_flit[257]", "agent_rx_flit[258]", "agent_rx_flit[259]",
         "agent_rx_flit[260]", "agent_rx_flit[261]", "agent_rx_flit[262]", "agent_rx_flit[281]",
         "agent_rx_flit[282]", "agent_rx_flit[283]", "agent_rx_flit[284]", "agent_rx_flit[287]", "test_mode"]
reason = "the stop ignores the valid bit and reservation field of a sent flit and writes its own stop number as the source; the tile has no test-mode logic of its own"
