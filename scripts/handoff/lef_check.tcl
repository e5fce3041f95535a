read_lef $::env(TECH_LEF)
puts "READBACK START"
read_lef $::env(VIEW)

proc fail {text} {
  puts "READBACK FAILED: $text"
  exit 1
}

set master [[ord::get_db] findMaster clat]
if {$master eq "NULL"} {
  fail "$::env(VIEW) holds no macro clat"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "lef: clat %.3f x %.3f um, %d pins" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]
if {[llength [$master getMTerms]] != $::env(PORTS) + 2} {
  fail "[llength [$master getMTerms]] pins, against [expr {$::env(PORTS) + 2}] ports and supplies"
}
foreach net {VDD VSS} {
  set term [$master findMTerm $net]
  if {$term eq "NULL"} {
    fail "no pin $net"
  }
  set layers [lsort -unique [lmap box [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]] {[$box getTechLayer] getName}]]
  puts "lef: $net on $layers"
  if {$layers ne "M9"} {
    fail "$net is on $layers, not on M9 alone"
  }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "lef: obstructions on $obstructed"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $obstructed} {
    fail "no obstruction on $layer"
  }
}
puts "READBACK PASSED"
