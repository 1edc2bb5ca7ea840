# Tile settings routed up to M7

source flow/ring_tile.tcl
set routing_layers {M2 M7}
