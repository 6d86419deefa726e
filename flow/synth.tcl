# Synthesis with the bank tiles mapped on their own

source $::env(SCRIPTS_DIR)/synth.tcl

# Name the tiles' gates, so that each keeps its tile in its name
yosys rename -enumerate -pattern tile_cell_% sos_bank_tile*/t:*

# Flatten the tiles into the top and write the netlist again
setattr -mod -unset keep_hierarchy sos_bank_tile*
flatten
hierarchy -top $::env(DESIGN_NAME)
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
