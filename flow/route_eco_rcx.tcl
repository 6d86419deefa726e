# Extraction of the routed database for the repair after routing

# Extract in a session of its own
# Extraction rewrites each net's wire in tree order, and the detailed router
# then stopped on the rewritten wire of a clock net with DRT-1010
# (non-orthogonal wire, layout-42's route). This session therefore writes
# only the parasitics, and the repair session reads the database as routed.
read_db $::env(ECO_START)
set block [ord::get_db_block]
source flow/route_eco_nets.tcl

# Take the corners' capacitance from the nominal extraction
# The slow corner takes the extracted capacitance times 1.12 and the fast
# corner times 0.88, as the sign-off corners of maximum and minimum RC do.
source flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF)_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_SPEF)_fast.spef
puts "Route ECO: parasitics written to $::env(ECO_SPEF)_slow.spef and $::env(ECO_SPEF)_fast.spef"
