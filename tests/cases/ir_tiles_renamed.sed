# Drop list of the top with the tile copies under other names

s/^u_tile_\([0-9]*\),/tile_copy_\1,/
