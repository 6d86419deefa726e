# Power grid

# Supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on Metal1, Metal5 across the rows, TopMetal1 up the die
# Metal1 and Metal5 run the same way, so both join TopMetal1 and not each
# other. TopMetal1 carries the block pins. Its pitch of 50.4 um keeps a
# stripe of each net inside every tile channel; at 75.6 um one channel lost
# its VDD stripe.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Offset the Metal5 pairs from the TopMetal1 ones. With both at 13.6 um,
# pdngen left bands of VSS rails without a via to TopMetal1.
# Center each Metal5 stripe midway between two rails (1.89 um above a row
# edge; the pitch is 20 rows). At 40.0 um a stripe's edge came 0.17 um from
# the Metal5 pad of the next rail's via stack to TopMetal1, and the kit's
# deck found 2,714 M5.b markers on run layout-4.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' Metal4 supply pins run east-west once the macro is turned, so
# the core grid's TopMetal1 stripes run on over the macros and join them by
# via stacks. A macro grid with stripes of its own keeps the core stripes
# off the macros, and its stripes then meet no other part of the grid, which
# cut off every macro in run layout-3.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
# Keep the via stacks to two by two cuts. The full arrays put a 4 x 4.4 um
# pad on Metal5 at every crossing, which left global routing 5,596 overflow
# over the macros against 2,794 with these (run layout-3).
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 2 -max_columns 2
