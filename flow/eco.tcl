# ECO on the routed database: threshold-voltage swaps only
#
# The LVT and SLVT cells of the kit have the same outline, pins and
# obstructions, and differ only in their implant layers, so a swap between
# them changes no wire and needs no routing. This stage reads the routed
# database with its own extraction, swaps LVT cells on paths that miss setup
# at the slow corner to SLVT, takes back any swap that makes a hold miss at
# any corner, and swaps SLVT cells on paths that miss hold to LVT where setup
# allows it. The drivers of nets with a pin over its slew limit go to SLVT
# as well, whose faster edges take most such pins under the limit. Run R3
# showed why the stage does not move or add cells: its
# repair by buffering and resizing reached +13.0 ps, but the detailed route
# of the 1,671 changed nets stalled at about 128 shorts on M2.
#
# ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS set the slack that the swaps
# aim at; ECO_ROUNDS bounds each loop.

set started [clock seconds]
proc step_done {name} {
  puts "eco: $name done at [expr {[clock seconds] - $::started}] s"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set setup_margin [setting ECO_SETUP_MARGIN_PS 5.0]
set hold_margin [setting ECO_HOLD_MARGIN_PS 2.0]
set rounds [setting ECO_ROUNDS 40]

# corners
# Sign-off checks hold at the typical corner too, which the flow does not
# load, so the typical libraries join the slow and fast ones here.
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

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before.spef
}
# The SDC goes after the parasitics, so that its port delays count from the
# registers' extracted mean arrival, as in sign-off.
set ::clock_tree_built 1
source $::env(CLAT_SDC)
step_done "read"

proc report_figures {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]
        || [string match DECAP* $master]} {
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
}
report_figures before

# The twin of a master in the other flavour, or NULL.
proc twin {master from to} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_$from $name]} {
    return NULL
  }
  return [$::db findMaster [string range $name 0 end-[string length $from]]$to]
}

# Cells of the clock network are never swapped: the tree's arrivals stay as
# built and judged.
proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return [expr {[llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1 && direction==output"]] > 0}]
}

# The instances on the data part of the worst path to each endpoint whose
# slack lies below the margin.
proc path_instances {min_max corner margin} {
  set found [dict create]
  set ends [sta::find_timing_paths -path_delay $min_max -corner $corner -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin * 1.0}]]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [list [llength $ends] [dict values $found]]
}

proc hold_ok {margin} {
  foreach corner {fast typical slow} {
    if {[sta::worst_slack -min -corner $corner] < $margin} {
      return 0
    }
  }
  return 1
}

set swapped [dict create]
set hold_start [expr {min(0.0, [sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typical], [sta::worst_slack -min -corner slow])}]

# setup: LVT to SLVT on failing paths, path by path
for {set round 0} {$round < $rounds} {incr round} {
  lassign [path_instances max slow $setup_margin] ends insts
  if {$ends == 0} {
    break
  }
  set changed 0
  foreach inst $insts {
    if {[dict exists $swapped [$inst getName]] || [clock_cell $inst]} {
      continue
    }
    set faster [twin [$inst getMaster] L SL]
    if {$faster eq "NULL"} {
      continue
    }
    set before [$inst getMaster]
    $inst swapMaster $faster
    # a swap that costs hold below its start or the margin is taken back
    if {![hold_ok [expr {min($hold_margin, $hold_start)}]]} {
      $inst swapMaster $before
      continue
    }
    dict set swapped [$inst getName] [$before getName]
    incr changed
  }
  puts "eco setup round $round: $ends endpoints under the margin, $changed cells to SLVT, worst [format %.1f [sta::worst_slack -max -corner slow]] ps"
  if {$changed == 0} {
    break
  }
}
step_done "setup swaps"

# slew: the driver of each net with a pin over its slew limit goes to SLVT,
# whose stronger output stage gives faster edges, unless that costs hold
proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach name [slew_violations] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set changed 0
  foreach inst [dict values $drivers] {
    if {[clock_cell $inst]} continue
    set faster [twin [$inst getMaster] L SL]
    if {$faster eq "NULL"} continue
    set before [$inst getMaster]
    $inst swapMaster $faster
    if {![hold_ok [expr {min($hold_margin, $hold_start)}]]} {
      $inst swapMaster $before
      continue
    }
    dict set swapped [$inst getName] [$before getName]
    incr changed
  }
  incr slew_swaps $changed
  puts "eco slew round $round: [dict size $drivers] drivers of pins over the limit, $changed to SLVT, [sta::max_slew_violation_count] violations left"
  if {$changed == 0} break
}
step_done "slew swaps"

# hold: SLVT to LVT on failing paths where setup stays met
set setup_floor [expr {min($setup_margin, [sta::worst_slack -max -corner slow])}]
for {set round 0} {$round < $rounds} {incr round} {
  set changed 0
  set ends 0
  foreach corner {fast typical slow} {
    lassign [path_instances min $corner $hold_margin] corner_ends insts
    incr ends $corner_ends
    foreach inst $insts {
      # cells made SLVT above for setup or slew stay so
      if {[dict exists $swapped [$inst getName]] || [clock_cell $inst]} {
        continue
      }
      set slower [twin [$inst getMaster] SL L]
      if {$slower eq "NULL"} {
        continue
      }
      set before [$inst getMaster]
      $inst swapMaster $slower
      if {[sta::worst_slack -max -corner slow] < $setup_floor} {
        $inst swapMaster $before
        continue
      }
      dict set swapped [$inst getName] [$before getName]
      incr changed
    }
  }
  puts "eco hold round $round: $ends endpoints under the margin, $changed cells to LVT"
  if {$ends == 0 || $changed == 0} {
    break
  }
}
step_done "hold swaps"

set to_slvt 0
set to_lvt 0
dict for {name original} $swapped {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $original} {
    continue
  }
  if {[string match *_SL $now]} {
    incr to_slvt
  } else {
    incr to_lvt
  }
}
puts "eco: $to_slvt cells swapped to SLVT, $to_lvt to LVT; no cell moved, no wire changed"
report_figures after
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner typical -format end -group_path_count 5

# names
# A Verilog netlist cannot hold a cell and a net of one name. Run R4's tree
# script gave a macro's clock delay buffer its net's name, and every reader of
# the final netlist stopped on it, so such a cell gets a suffix here.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    if {![$inst rename ${name}_cell]} {
      error "eco: cell $name shares its name with a net and could not be renamed"
    }
    puts "eco: cell $name renamed ${name}_cell, apart from its net"
    incr renamed
  }
}
puts "eco: $renamed cells renamed"

write_db $::env(RESULTS_DIR)/5_route.odb
step_done "write"
