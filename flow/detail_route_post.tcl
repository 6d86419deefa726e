# Steps after detailed routing

# Keep the detailed route as the start of the repair stage
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
