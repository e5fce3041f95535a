set started [clock seconds]
proc step_done {name} {
  puts "eco: $name done at [expr {[clock seconds] - $::started}] s"
}

# corners
# Sign-off checks hold at the typical corner too, and the flow repairs only
# the slow and fast ones, so the typical libraries join them here.
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}

# routed database
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(CLAT_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
step_done "read"

proc read_parasitics {spef} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}

proc report_figures {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS) || [string match TAPCELL* $master] || [$inst isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts "eco $stage: setup slow wns [format %.1f [sta::worst_slack -max -corner slow]] tns [format %.1f [sta::total_negative_slack -max -corner slow]]"
  foreach corner {fast typical slow} {
    puts "eco $stage: hold $corner wns [format %.1f [sta::worst_slack -min -corner $corner]] tns [format %.1f [sta::total_negative_slack -min -corner $corner]]"
  }
  puts "eco $stage: max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  puts "eco $stage: $cells cells, $slvt SLVT ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
  report_check_types -max_slew -max_capacitance -violators -max_count 5
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  report_checks -path_delay min -scenes typical -format end -group_path_count 5
}

# extracted parasitics
# Global-route estimates come first, so that nets changed by repair are
# estimated from their new global routes, and the extraction then replaces
# them on every net. From the stored guides, R2 read -188 ps of setup against
# -149 ps extracted, while placement estimates read -8 ps. The extraction
# rules and settings are the final report's, whose parasitics equal
# sign-off's. The first extraction runs in a session of its own, because the
# extractor rewrites the routed wires in memory and the detailed router then
# found over a million violations among the wires that were kept.
remove_fillers
estimate_parasitics -global_routing
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef
report_figures before
step_done "parasitics before"

# cells and connections before repair
# Only what repair touches may move or be rerouted, so every instance's
# master and every net's pins are kept for comparison.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# slew and capacitance
repair_design -slew_margin 10 -cap_margin 10 -verbose
step_done "repair_design"

# setup at the slow corner, then hold at the fast and typical corners
# Rerouted nets come out somewhat different from their estimates, so setup
# keeps 10 ps in hand.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
step_done "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
step_done "hold repair"
report_figures repaired

# legalize the changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    continue
  }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locations_before [dict create]
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "detailed_placement"

# nets to reroute
# A net is rerouted when its pins changed, or when one of its cells is new,
# resized or moved by the legalizer. Every other net keeps its wires and loses
# its guides, because the detailed router routes again each net that has
# guides. The scan enable nets are always rerouted, because the router
# stopped with DRT-1231 (a pin without access point) on scan enable pins.
set touched_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]
      || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || [dict get $locations_before $name] ne [$inst getLocation]} {
    dict set touched_insts $name 1
  }
}
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$touched && $wire ne "NULL"} {
    $net clearGuides
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: net $name has no guides"
  }
}
puts "eco: [dict size $touched_insts] cells new, resized or moved, $unrouted nets to route, $rerouted of them with wires removed"
step_done "nets to reroute"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
step_done "detailed route"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done "fill"

write_db $::env(RESULTS_DIR)/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_after.spef
report_figures after
report_design_area
step_done "extraction after"
