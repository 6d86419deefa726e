# Steps before the clock tree

# Drop the tile regions before the tree is legalized
source flow/tile_fences.tcl
drop_tile_fences [ord::get_db_block]

# Give each south band its own clock root
source flow/clock_bands.tcl
set block [ord::get_db_block]
build_band_clocks $block clk sg13g2_buf_16
set clock_nets [clock_pin_nets $block]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $clock_nets " "]]
puts "Clock bands: [llength $clock_nets] clock nets for the tree builder"
