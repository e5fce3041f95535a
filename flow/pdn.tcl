# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# The bump array is centred on the block at a 40 um pitch, with columns 20 um
# either side of the vertical centre line, VDD on the first one east of it,
# and rows 20 um either side of the horizontal centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set bump_pitch 40.0
set bump_row [expr {$centre_y - $bump_pitch / 2}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 pairs across the bump rows
# A VDD strap runs just below each bump row and a VSS strap just above it, so
# that every bump of either rail has its rail's M8 within 1.25 um. The pitch
# of 5 um divides the 40 um between rows. M8 is at most 2 um wide and needs
# 1 um between long wide straps.
set m8_width 1.5
set m8_pitch 5.0
set m8_first [expr {$bump_row - ($m8_width + 1.0) / 2}]
while {$m8_first - $m8_pitch - $m8_width / 2 >= $core_y1} {
  set m8_first [expr {$m8_first - $m8_pitch}]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_first - $core_y1}] -starts_with POWER

# M9 bands under the bump columns
# Every column position carries 11 straps of its rail at a 3.05 um pitch
# centred on the column, also where the column has no bump inside the
# outline. The bumps feed single points, so the metal around them sets most
# of the drop. M9 is at most 2 um wide, and pdngen drops a strap that lies
# within 3 um of one from another call, so each band is one call.
set m9_width 2.0
set m9_pitch 3.05
for {set k -9} {$k <= 9} {incr k} {
  set column [expr {$centre_x + $bump_pitch / 2 + $k * $bump_pitch}]
  set xs {}
  # pdngen refuses a strap whose offset plus its full width passes the core
  for {set j -5} {$j <= 5} {incr j} {
    set x [expr {$column + $j * $m9_pitch}]
    if {$x - $m9_width / 2 >= $core_x1 && $x + $m9_width <= $core_x2} {
      lappend xs $x
    }
  }
  if {$xs eq ""} {
    continue
  }
  # pdngen measures the offset to the centre of the first strap
  add_pdn_stripe -grid core -layer M9 -nets [expr {$k % 2 == 0 ? "VDD" : "VSS"}] \
    -width $m9_width -spacing [expr {$m9_pitch - $m9_width}] -pitch $m9_pitch \
    -offset [expr {[lindex $xs 0] - $core_x1}] -number_of_straps [llength $xs]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 straps breaks the V6 spacing rule,
# and the one between M8 and M9 the GDS wire checks, so both get a wider cut
# pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The core M5 straps run over the macros and take their M4 supply pins.
define_pdn_grid -name macro -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro -layers {M4 M5}
