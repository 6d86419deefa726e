# Port buffers and output registers at their pins

# Buffer the ports and hold each buffer beside its pin
# Placed freely, the hd_ready input buffer and the gates behind it went to
# the hub, 1.7 mm from the east pin, and the input's paths to the output
# registers beside that pin missed setup by 1.95 ns (run layout-25). Held
# at the pins through the second global placement, the buffers draw each
# port's first gates toward their own edge. The register that drives an
# output port is held beside the port's buffer too: with the buffers alone,
# the hard-decision queue's control stayed at the hub with the readout, and
# hd_ready still crossed the die to it (-0.960 ns, layout-26's tree).
proc ::hold_port_buffers {block} {
  buffer_ports
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 5.0]
  set held 0
  set registers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held

    # Hold the register that drives an output buffer beside it
    # A scan output is driven by the last register of its chain, which
    # belongs beside its own logic, so the scan outputs are left out.
    if {![string match {output*} [$inst getName]] || [string match {scan_*} [$bterm getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {$driver eq $inst || ![$iterm isOutputSignal]} continue
      if {![string match sg13g2_sdf* [[$driver getMaster] getName]] || [$driver getPlacementStatus] eq "FIRM"} continue
      $driver setLocation $x $y
      $driver setPlacementStatus FIRM
      incr registers
    }
  }
  puts "Port buffers: $held held beside their pins, with $registers output registers"
}

# Let the port buffers move again for legalization
# The hub copies are released by their own step, so only cells on a port's
# net or on an output buffer's input are released here.
proc ::release_port_buffers {block} {
  set released 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    incr released
    if {![string match {output*} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {$driver ne $inst && [$driver getPlacementStatus] eq "FIRM"} {
        $driver setPlacementStatus PLACED
        incr released
      }
    }
  }
  puts "Port buffers: $released cells released"
}
