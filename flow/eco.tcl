# ECO on the routed database: threshold-voltage swaps only
#
# The LVT and SLVT cells of the kit have the same outline, pins and
# obstructions, and differ only in their implant layers, so a swap between
# them changes no wire and needs no routing. This stage reads the routed
# database with its own extraction, swaps LVT cells on paths that miss setup
# at the slow corner to SLVT, takes back any swap that makes a hold miss at
# any corner, and swaps SLVT cells on paths that miss hold to LVT where setup
# allows it. The drivers of nets with a pin over its slew limit go to SLVT
# as well, whose faster edges take most such pins under the limit. Last,
# buffers of the SLVT clock tree go back to LVT where that moves the mean
# clock arrival towards late port registers, or delays the launch of a hold
# miss that no data cell can take. Run R3
# showed why the stage does not move or add cells: its
# repair by buffering and resizing reached +13.0 ps, but the detailed route
# of the 1,671 changed nets stalled at about 128 shorts on M2.
#
# ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS set the slack that the swaps
# aim at, ECO_PORT_WINDOW_PS the port registers' distance from the mean;
# ECO_ROUNDS bounds each loop.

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
set ::clat_extracted 1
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

# Cells of the clock network are not swapped for setup, slew or data-path
# hold: the tree's arrivals stay as built and judged, but for the launch
# leaves below.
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

proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typical],
                    [sta::worst_slack -min -corner slow])}]
}

# port window
# Sign-off holds every register on a port path within 50 ps of the mean clock
# arrival of all the clock's registers, midway between early and late. The
# tree's topology can leave a few port registers late (run R7:
# u_upstream.beat_data[44], at the far end of a leaf that its branch reaches
# through a detour, 52.6 ps after the mean at SS), and no cell above them can
# be made faster, since the tree is SLVT. The mean is moved later instead:
# tree buffers above no late port register go back to LVT, those above the
# most registers first, while the late excess shrinks and no port register
# falls out of the window early. Setup and hold keep their floors, and the
# latest register and the spread stay within the own clock targets.
set port_limit [setting ECO_PORT_WINDOW_PS 47.0]

proc sequential_master {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# registers that a data input reaches, or that reach a data output, through
# logic alone
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach direction {INPUT OUTPUT} {
    set todo {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction} continue
      if {[regexp {^(clk|ctl_clk|rst_n|ctl_rst_n|scan_en|scan_in.*|scan_out.*|test_mode)$} [$bterm getName]]} continue
      lappend todo [$bterm getNet]
    }
    set seen {}
    while {[llength $todo] > 0} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential_master [$inst getMaster]]} {
          if {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend todo [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# midway between the early and late rising arrival at a clock pin, per corner
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend times $corner [$path arrival]
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# the mean arrival over the clock's registers, per corner
proc clock_means {clock_pins} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin $clock_pins {
    dict for {corner time} [mid_arrival $pin] {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}

# the largest late and early distance of the port registers from the mean,
# over the corners
proc port_window {means port_pins} {
  set late -1e9
  set early -1e9
  foreach pin $port_pins {
    dict for {corner time} [mid_arrival $pin] {
      set late [expr {max($late, $time - [dict get $means $corner])}]
      set early [expr {max($early, [dict get $means $corner] - $time)}]
    }
  }
  return [list $late $early]
}

# latest and earliest late arrival at the slow corner, as the own clock check
# reads them against its insertion and skew targets
proc clock_extremes {clock_pins} {
  set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}

# the swaps below keep the tree within 2 ps of those targets
proc clock_targets_kept {clock_pins latest_before skew_before} {
  lassign [clock_extremes $clock_pins] latest earliest
  set insertion_limit [expr {[setting CLOCK_MAX_INSERTION_PS 400.0] - 2.0}]
  set skew_limit [expr {[setting CLOCK_MAX_SKEW_PS 100.0] - 2.0}]
  return [expr {$latest <= max($latest_before, $insertion_limit)
                && $latest - $earliest <= max($skew_before, $skew_limit)}]
}

set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend clock_pins $pin
  }
}
set port_pins {}
set port_names [port_registers]
foreach name $port_names {
  set pin [sta::find_pin $name/CLK]
  if {$pin ne "NULL" && $pin ne "" && [lsearch -exact [get_name [get_property $pin clocks]] clk] >= 0} {
    lappend port_pins $pin
  }
}
set means [clock_means $clock_pins]
lassign [port_window $means $port_pins] late early
lassign [clock_extremes $clock_pins] latest_start earliest_start
set skew_start [expr {$latest_start - $earliest_start}]
puts "eco port window: [llength $port_pins] port registers of clk, latest [format %.1f $late] ps after the mean, earliest [format %.1f $early] ps before, limit $port_limit ps"

if {$late > $port_limit} {
  # tree buffers above each register clock pin of clk
  set above {}
  set late_leaves {}
  foreach pin $clock_pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    set path {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lappend path [$inst getName]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    foreach name $path {
      dict incr above $name
    }
    dict set paths_of [get_full_name $pin] $path
  }
  set guarded {}
  foreach pin $port_pins {
    lassign [port_window $means [list $pin]] pin_late pin_early
    if {$pin_late > $port_limit - 10.0} {
      foreach name [dict get $paths_of [get_full_name $pin]] {
        dict set guarded $name 1
      }
    }
  }
  set candidates {}
  dict for {name count} $above {
    if {[dict exists $guarded $name]} continue
    set inst [$block findInst $name]
    if {![regexp {^(BUF|INV).*_SL$} [[$inst getMaster] getName]]} continue
    lappend candidates [list $count $name]
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  set window_swaps 0
  foreach candidate [lrange $candidates 0 59] {
    lassign $candidate count name
    set inst [$block findInst $name]
    set before [$inst getMaster]
    set before_hold [worst_hold]
    $inst swapMaster [twin $before SL L]
    lassign [port_window [clock_means $clock_pins] $port_pins] new_late new_early
    if {$new_late >= $late || $new_early > $port_limit || [worst_hold] < min($before_hold, $hold_margin)
        || [sta::worst_slack -max -corner slow] < $setup_floor
        || ![clock_targets_kept $clock_pins $latest_start $skew_start]} {
      $inst swapMaster $before
      continue
    }
    dict set swapped $name [$before getName]
    incr window_swaps
    puts "eco port window: $name ($count registers below) to LVT, latest [format %.1f $new_late] ps, earliest [format %.1f $new_early] ps"
    set late $new_late
    set early $new_early
    if {$late <= $port_limit} break
  }
  puts "eco: $window_swaps tree buffers back to LVT for the port window"
}
step_done "port window"

# hold: launch side of the tree back to LVT
# A hold miss left on a path with no SLVT data cell, such as a scan input fed
# straight from a register on an earlier leaf, is met by a later launch
# instead: the lowest SLVT tree buffer above the start register that is not
# also above the end register goes back to its LVT twin, which moves the
# registers below it a few ps later. The swap stays only if the endpoint
# gains, no corner's worst hold slack drops, setup stays above its floor and
# the port registers stay in their window.
proc clock_ancestors {inst} {
  set found {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend found $driver
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $found
}

set launch_swaps 0
for {set round 0} {$round < $rounds} {incr round} {
  set changed 0
  set ends 0
  foreach corner {fast typical slow} {
    # pin names and database cells only: a swap rebuilds the timing graph
    # under the path objects
    set misses {}
    foreach end [sta::find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                   -group_path_count 100 -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1.0}]] {
      set end_pin [get_property $end endpoint]
      lappend misses [list [get_full_name $end_pin] [sta::sta_to_db_inst [$end_pin instance]] \
                           [sta::sta_to_db_inst [[get_property $end startpoint] instance]]]
    }
    foreach miss $misses {
      lassign $miss end_name end_inst start_inst
      incr ends
      set end_pin [sta::find_pin $end_name]
      if {$start_inst eq "NULL" || $end_inst eq "NULL"} continue
      set shared {}
      foreach inst [clock_ancestors $end_inst] {
        dict set shared [$inst getName] 1
      }
      set buffer NULL
      foreach inst [clock_ancestors $start_inst] {
        if {[dict exists $shared [$inst getName]]} break
        if {[regexp {^(BUF|INV).*_SL$} [[$inst getMaster] getName]]} {
          set buffer $inst
          break
        }
      }
      if {$buffer eq "NULL"} continue
      set before_hold [worst_hold]
      set before_end [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $end_pin] 0] slack]
      set before [$buffer getMaster]
      $buffer swapMaster [twin $before SL L]
      set after_end [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $end_pin] 0] slack]
      set keep [expr {$after_end > $before_end && [worst_hold] >= min($before_hold, $hold_margin)
                      && [sta::worst_slack -max -corner slow] >= $setup_floor}]
      if {$keep} {
        lassign [port_window [clock_means $clock_pins] $port_pins] new_late new_early
        set keep [expr {$new_late <= max($late, $port_limit) && $new_early <= $port_limit
                        && [clock_targets_kept $clock_pins $latest_start $skew_start]}]
      }
      if {!$keep} {
        $buffer swapMaster $before
        continue
      }
      dict set swapped [$buffer getName] [$before getName]
      puts "eco hold launch: [$buffer getName] to LVT, $end_name [format %.1f $before_end] to [format %.1f $after_end] ps at $corner"
      incr changed
      incr launch_swaps
    }
  }
  if {$ends == 0 || $changed == 0} {
    break
  }
}
puts "eco: $launch_swaps tree buffers on launch sides back to LVT"
step_done "launch swaps"

# hold: capture side of the drawn tree to SLVT
# The drawn tree is LVT throughout (clock_tree.tcl), so the step above finds
# nothing to take back on it, and a hold miss on a path with no SLVT data
# cell, such as a scan input from a port (trial D6: scan_in[1] to its first
# register, +3.7 ps at FF against the +5 ps that the release holds), is met
# by an earlier capture instead: the lowest LVT tree cell above the end
# register that is not also above the start register, the leaf's gate or
# buffer first, goes to its SLVT twin, which has the same outline and pins,
# so no wire changes. Each swap is judged as the launch swaps are: it stays
# only if the endpoint gains, no corner's worst hold slack drops below its
# start or the margin, setup stays above its floor, the port registers stay
# in their window and the latest register and the spread within the own
# clock targets. At most two cells are tried above each endpoint.
#
# A miss at a macro input, where the macro's clock comes late for a register
# on an early leaf (run R12: bank 0's write data, -1.4 ps at FF), is met the
# same way by the macro's clock gate and then the macro root. Such a swap
# stays only if every macro's lead on the register mean at the slow corner
# stays 2 ps inside its target, since the root moves all of them.
proc macro_leads_kept {clock_pins macro_pins} {
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set lead_limit [expr {[setting CLOCK_MACRO_LEAD_PS 110.0] + [setting CLOCK_MACRO_TOLERANCE_PS 30.0] - 2.0}]
  foreach pin $macro_pins {
    if {$mean - [get_property $pin arrival_max_rise] > $lead_limit} {
      return 0
    }
  }
  return 1
}

set macro_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_pins $pin
  }
}

set capture_swaps 0
if {$::env(CLOCK_TREE) eq "designed"} {
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set ends 0
    foreach corner {fast typical slow} {
      set misses {}
      foreach end [sta::find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                     -group_path_count 100 -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1.0}]] {
        set end_pin [get_property $end endpoint]
        set start_pin [get_property $end startpoint]
        lappend misses [list [get_full_name $end_pin] [sta::sta_to_db_inst [$end_pin instance]] \
                             [sta::sta_to_db_inst [$start_pin instance]]]
      }
      foreach miss $misses {
        lassign $miss end_name end_inst start_inst
        incr ends
        if {$end_inst eq "NULL"} continue
        set macro [[$end_inst getMaster] isBlock]
        set end_pin [sta::find_pin $end_name]
        set shared {}
        if {$start_inst ne "NULL"} {
          foreach inst [clock_ancestors $start_inst] {
            dict set shared [$inst getName] 1
          }
        }
        set tried 0
        foreach inst [clock_ancestors $end_inst] {
          if {[dict exists $shared [$inst getName]] || $tried >= 2} break
          if {![regexp {^(BUF|INV|ICG).*_L$} [[$inst getMaster] getName]]} continue
          set faster [twin [$inst getMaster] L SL]
          if {$faster eq "NULL"} continue
          incr tried
          set before_hold [worst_hold]
          set before_end [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $end_pin] 0] slack]
          set before [$inst getMaster]
          $inst swapMaster $faster
          set after_end [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $end_pin] 0] slack]
          set keep [expr {$after_end > $before_end && [worst_hold] >= min($before_hold, $hold_margin)
                          && [sta::worst_slack -max -corner slow] >= $setup_floor}]
          if {$keep} {
            lassign [port_window [clock_means $clock_pins] $port_pins] new_late new_early
            set keep [expr {$new_late <= max($late, $port_limit) && $new_early <= max($early, $port_limit)
                            && [clock_targets_kept $clock_pins $latest_start $skew_start]}]
          }
          if {$keep && $macro} {
            set keep [macro_leads_kept $clock_pins $macro_pins]
          }
          if {!$keep} {
            $inst swapMaster $before
            continue
          }
          dict set swapped [$inst getName] [$before getName]
          puts "eco hold capture: [$inst getName] to SLVT, $end_name [format %.1f $before_end] to [format %.1f $after_end] ps at $corner"
          incr changed
          incr capture_swaps
          break
        }
      }
    }
    if {$ends == 0 || $changed == 0} {
      break
    }
  }
}
puts "eco: $capture_swaps tree cells on capture sides to SLVT"
step_done "capture swaps"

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
