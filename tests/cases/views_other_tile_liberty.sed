# A top sign-off that read another SS Liberty of the tile
s/"build\/ring_tile\/ring_tile_SS.lib": "[0-9a-f]*"/"build\/ring_tile\/ring_tile_SS.lib": "0000000000000000000000000000000000000000000000000000000000000000"/
