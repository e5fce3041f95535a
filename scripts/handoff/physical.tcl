read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)

# abstract
write_abstract_lef -bloat_occupied_layers $out/clat.lef.raw
set raw [open $out/clat.lef.raw]
set text [read $raw]
close $raw
set lef [open $out/clat.lef w]
puts $lef "# written by scripts/handoff/physical.tcl (write_abstract_lef -bloat_occupied_layers)"
puts -nonewline $lef $text
close $lef
file delete $out/clat.lef.raw

# netlists
# Taps, fill and decap have no signal pin, so they drop out of the logical
# netlist and stay in the physical one with every supply connection.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "physical cells: [lsort $physical]"
write_verilog -remove_cells $physical $out/clat.v
write_verilog -include_pwr_gnd $out/clat.pg.v
