# Steps after the first global placement

# Seed the tile cells in their channels and block the rest before the chains are ordered
source flow/tile_fences.tcl
seed_tiles [ord::get_db_block]

source flow/scan_stitch.tcl

# Hold the hub copies at their units through the second global placement
source flow/hub_copies.tcl
hold_hub_copies [ord::get_db_block]
hold_fill_beat_registers [ord::get_db_block]
