# Hand-off timing model and abstract

# One corner a session: with several corners loaded, the fast model takes
# the slow corner's clock-to-output and hides hold misses at the chip.
set corner $::env(CORNER)
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS)
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/sos_func.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Leave the input drivers out of the model
# write_timing_model counts an input's driving cell into every arc from it,
# which the chip's own driver then adds a second time.
set_drive 0 [all_inputs]

# The model carries no source latency of its own
set_clock_latency -source 0 [all_clocks]
puts "Views: writing $views/sos_top_$corner.lib"
write_timing_model -library_name sos_top_$corner $views/sos_top_$corner.lib

# Write the abstract once, in the slow session
if {$corner eq "slow"} {
  puts "Views: writing $views/sos_top.lef"
  write_abstract_lef -bloat_occupied_layers $views/sos_top.lef

  # Give the abstract the L's obstructions
  # The abstract covers the whole box on every layer. The notch (north-east
  # quarter) and TopMetal2 are the chip's, so the obstructions become the
  # L's two rectangles on Metal1 to TopMetal1.
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set half_x [expr {$width / 2}]
  set half_y [expr {$height / 2}]
  set obstruction "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    append obstruction "    LAYER $layer ;\n"
    append obstruction "     RECT 0 0 $width $half_y ;\n"
    append obstruction "     RECT 0 $half_y $half_x $height ;\n"
  }
  append obstruction "  END\n"
  set file [open $views/sos_top.lef]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?  END\n} $text $obstruction text]} {
    error "Views: no OBS section in the abstract"
  }
  set file [open $views/sos_top.lef w]
  puts -nonewline $file $text
  close $file
}
