set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# cell area with scan flops
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [master_area $scan_master]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } elseif {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# outline
# The outline was fixed at RTL freeze. The core's lower left corner sits on a
# 2.16 um grid, a whole number of rows (0.27 um) and of M4 tracks (0.048 um),
# so that macros on that grid are on the placement grid with their M4 pins on
# track.
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set grid 2.16
set margin $grid
set die_width 355.320
set die_height 88.830
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# ORFS has already initialized from CORE_UTILIZATION, so the outline is set
# again here.
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height [expr {$die_width * $die_height}] \
  $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "outline: %d flops, %.1f um2 of cells with scan flops, %.1f um2 of macros, %.1f%% utilization" \
  $flop_count $cell_area $macro_area [expr {100 * $utilization}]]

# macro row
set banks {}
set beat_buffers [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_table\.\D*(\d+)} $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_(upstream|downstream)\.} $name -> side]} {
    dict set beat_buffers $side $inst
  } else {
    utl::error FLW 601 "macro $name ($master) has no place in the floorplan"
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [lsort -integer -unique [lmap bank $banks {lindex $bank 0}]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 602 "expected banks 0 to 7 under u_table, found [llength $banks]"
}
if {[dict size $beat_buffers] != 2} {
  utl::error FLW 603 "expected one beat buffer under u_upstream and one under u_downstream"
}

# Banks 0 to 3 are mirrored west of the spine and 4 to 7 face them from the
# east, so every pin edge looks at its slice channel and at the spine.
set channel 14.0
set spine 24.0
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set buffer_master [[dict get $beat_buffers upstream] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set bank_pitch [expr {$bank_width + $channel}]

# The row is symmetric about the spine, so it is centred on the core to put
# the spine on the centre line of the bump array. The east end keeps at least
# 28 um for the register file, counters and BIST, and the row moves west for
# that where the core is short.
set east_end 28.0
set row_length [expr {8 * ($bank_width + $channel) + 2 * $buffer_width + $spine}]
set spare [expr {$core_width - $row_length}]
set west_margin [expr {max(0.0, min($spare / 2, $spare - $east_end))}]
set core_x [expr {$margin + [snap $west_margin $site_width]}]
set bank_y [expr {$margin + [snap [expr {($core_height - $bank_height) / 2}] $grid]}]
set buffer_y [expr {$margin + [snap [expr {($core_height - $buffer_height) / 2}] $grid]}]
set upstream_x [expr {$core_x + [snap [expr {4 * $bank_pitch}] $site_width]}]
set downstream_x [expr {$upstream_x + [snap [expr {$buffer_width + $spine}] $site_width]}]
set east_x [expr {$downstream_x + [snap [expr {$buffer_width + $channel}] $site_width]}]
set spine_x [expr {$upstream_x + $buffer_width + $spine / 2}]

set row_end [expr {$east_x + 3 * $bank_pitch + $bank_width}]
if {$row_end + $::env(MACRO_ROWS_HALO_X) > $margin + $core_width} {
  utl::error FLW 604 [format "the macro row ends at %.2f um, beyond the core" $row_end]
}

set placements {}
foreach bank $banks {
  lassign $bank index inst
  if {$index < 4} {
    lappend placements $inst [expr {$core_x + [snap [expr {$index * $bank_pitch}] $site_width]}] $bank_y MY
  } else {
    lappend placements $inst [expr {$east_x + [snap [expr {($index - 4) * $bank_pitch}] $site_width]}] $bank_y R0
  }
}
lappend placements [dict get $beat_buffers upstream] $upstream_x $buffer_y MY
lappend placements [dict get $beat_buffers downstream] $downstream_x $buffer_y R0

foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

puts [format "macro row: banks at y %.2f, spine at x %.2f, east end %.2f um wide" \
  $bank_y $spine_x [expr {$margin + $core_width - $row_end}]]

# slice channels
# The slices hold the bank ports, the compare and the fragment queues, and
# take the hold buffers of the macro inputs later. A soft blockage with a
# density keeps their channels near 60% so that these and the bus wiring find
# room. The global placer honours its density and scales it by the target
# density, hence the division. It must be soft because detailed placement
# takes any other blockage as a full one, and create_blockage drops -soft
# when a density is given, so the flag is set afterwards.
set channel_density [expr {min(100, round(60.0 / $::env(PLACE_DENSITY)))}]
foreach bank $banks {
  lassign $bank index inst
  set box [$inst getBBox]
  if {$index < 4} {
    set x1 [microns [$box xMax]]
    set x2 [expr {$x1 + $channel}]
  } else {
    set x2 [microns [$box xMin]]
    set x1 [expr {$x2 - $channel}]
  }
  set blockage [create_blockage -region [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]] \
    -max_density $channel_density]
  $blockage setSoft
}

# pins
# A port goes with the first pattern that matches it.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_row {names layer edge first step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $first
  foreach name $names {
    switch $edge {
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position [microns [$die yMin]]]}
      east {set location [list [microns [$die xMax]] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set stream_fields {*tdata* *tkeep* *tlast *tvalid *tready}
set lan_in [ports [lmap field $stream_fields {string cat lan_in_ $field}]]
set lan_out [ports [lmap field $stream_fields {string cat lan_out_ $field}]]
set wan_in [ports [lmap field $stream_fields {string cat wan_in_ $field}]]
set wan_out [ports [lmap field $stream_fields {string cat wan_out_ $field}]]
set east_pins [ports {ctl_clk ctl_rst_n ctl_aw* ctl_w* ctl_b* ctl_ar* ctl_r* ctl_irq
  test_mode scan_en scan_in* scan_out* bist_start bist_done bist_fail}]

# Pins go on every eighth M5 track (every tenth M4 track on the east edge),
# with the upstream side west of the spine and the downstream side east.
set track 0.048
set track_offset 0.012
set pin_step [expr {8 * $track}]
set spine_track [expr {$track_offset + [snap [expr {$spine_x - $track_offset}] $track]}]

set clock_first [expr {$spine_track - $pin_step / 2}]
place_row {clk rst_n} M5 north $clock_first $pin_step
place_row $lan_in M5 north [expr {$clock_first - [llength $lan_in] * $pin_step}] $pin_step
place_row $lan_out M5 north [expr {$clock_first + 2 * $pin_step}] $pin_step
place_row $wan_out M5 south [expr {$spine_track - [llength $wan_out] * $pin_step}] $pin_step
place_row $wan_in M5 south [expr {$spine_track + $pin_step}] $pin_step

set east_step [expr {10 * $track}]
set east_span [expr {([llength $east_pins] - 1) * $east_step}]
set east_first [expr {$track_offset + [snap [expr {($die_height + $east_span) / 2 - $track_offset}] $track]}]
place_row $east_pins M4 east $east_first [expr {-$east_step}]

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  utl::error FLW 605 "pins without a place: $unplaced"
}
