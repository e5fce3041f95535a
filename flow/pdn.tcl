# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# M9 straps under the bump columns
# The bump array is centred on the block with columns 20 um either side of
# the centre line and every 40 um beyond, VDD on the first one east of the
# centre. A column feeds the block only where its bumps lie 10 um or more
# inside the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set centre [expr {($die_x1 + $die_x2) / 2}]
set bump_pitch 40.0
set bump_inset 10.0
set strap_width 1.6

set columns {VDD {} VSS {}}
for {set k -8} {$k <= 8} {incr k} {
  set x [expr {$centre + $bump_pitch / 2 + $k * $bump_pitch}]
  if {$x < $die_x1 + $bump_inset || $x > $die_x2 - $bump_inset} {
    continue
  }
  dict lappend columns [expr {$k % 2 == 0 ? "VDD" : "VSS"}] $x
}
# pdngen measures the offset to the centre of the first strap.
foreach net {VDD VSS} {
  set xs [lsort -real [dict get $columns $net]]
  add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {[lindex $xs 0] - $core_x1}] -number_of_straps [llength $xs]
  puts "M9 $net straps at x [lmap x $xs {format %.3f $x}]"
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
