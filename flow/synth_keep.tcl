# Bank tiles kept whole through synthesis

# Keep each tile a module of its own until mapping ends
# Flattened first, ABC merged the tiles' read-data picks with the ports'
# rotation and took the tiles' gates into hub logic. Layout-18's placement
# then had about 720 nets between each north-west tile and the rest,
# against the tile's 314 ports, and its channel mouths overflowed.
setattr -mod -set keep_hierarchy 1 sos_bank_tile*
