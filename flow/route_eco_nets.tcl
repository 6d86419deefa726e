# Net fixes of an older routed database

# Join the open clock pins of the tree builder's clock-gate copies
# A database made before the tree stage joined them has them open; the
# repair session removes the joined nets' detailed wires.
source flow/clock_gate_join.tcl
set joined_nets [join_clock_gate_copies $block]

# Rename nets that share their name with a cell
# The fanout trees and clock splits of layout-42 named each buffer's output
# net as the buffer, and Yosys cannot read such a netlist. Renaming leaves
# the wires as they are, and it gives the same names in every session that
# reads the same database.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_out
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "Route ECO: $renamed nets renamed apart from their cells"
