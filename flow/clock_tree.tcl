# Clock tree drawn along the macro row
#
# Each clock gets the same levels everywhere: a root buffer, trunk buffers
# along the macro row, a tap in each slice channel, at the spine and at each
# end, a branch for each band of a tap's region, and leaf drivers. A leaf
# driver is a buffer for free registers or a clock gate for gated ones. A
# gate whose registers spread over several leaf clusters is copied, one copy
# for each cluster, so that gated and free registers of one region share the
# tree down to their branch. The macro gates hang on a root of their own.

set block [ord::get_db_block]
set db [ord::get_db]
set clock_dbu [$block getDbUnitsPerMicron]

set clock_leaf_sinks 20
set clock_leaf_um 24.0
set clock_branch_drivers 20
set clock_small_cluster 4

set clock_root_cell BUFx24_ASAP7_75t_L
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_branch_cell BUFx16f_ASAP7_75t_L

proc clock_um {value} {
  return [expr {double($value) / $::clock_dbu}]
}

proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 660 "clock tree: no cell $name"
  }
  return $master
}

# new instance at a point in database units, legalized later
proc clock_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [clock_master $master_name] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc clock_buffer {master_name name x y input_net} {
  set inst [clock_cell $master_name $name $x $y]
  clock_connect [$inst findITerm A] $input_net
  set output [clock_net ${name}_net]
  clock_connect [$inst findITerm Y] $output
  return $output
}

# Members are {iterm x y}. The longer side is cut at the median until a
# group holds at most count members within limit um (half perimeter).
proc clock_span {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clock_clusters {members count limit} {
  lassign [clock_span $members] dx dy
  if {[llength $members] <= $count && [clock_um [expr {$dx + $dy}]] <= $limit} {
    return [list $members]
  }
  if {[llength $members] < 2} {
    return [list $members]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_clusters [lrange $sorted 0 [expr {$half - 1}]] $count $limit] \
                 [clock_clusters [lrange $sorted $half end] $count $limit]]
}

proc clock_mean {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc clock_member {iterm} {
  return [list $iterm {*}[clock_centre [$iterm getInst]]]
}

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# leaf drivers by load
proc clock_leaf_buffer {sinks} {
  if {$sinks <= 8} { return BUFx4f_ASAP7_75t_L }
  if {$sinks <= 14} { return BUFx6f_ASAP7_75t_L }
  return BUFx8_ASAP7_75t_L
}

proc clock_leaf_gate {sinks} {
  if {$sinks <= 4} { return ICGx1_ASAP7_75t_L }
  if {$sinks <= 12} { return ICGx2_ASAP7_75t_L }
  if {$sinks <= 16} { return ICGx3_ASAP7_75t_L }
  return ICGx4_ASAP7_75t_L
}

# macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]
set core [$block getCoreArea]
set row_low [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set row_middle [expr {($row_low + $row_high) / 2}]

# tap places: every gap between macros, and both ends
set gaps [list [list [$core xMin] [[[lindex $macros 0] getBBox] xMin]]]
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lappend gaps [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
lappend gaps [list [[[lindex $macros end] getBBox] xMax] [$core xMax]]
set tap_xs [lmap gap $gaps {expr {([lindex $gap 0] + [lindex $gap 1]) / 2}}]

proc clock_band {y} {
  if {$y > $::row_high} { return north }
  if {$y < $::row_low} { return south }
  return row
}

proc clock_nearest_tap {x taps} {
  set best 0
  set distance {}
  foreach tap $taps {
    set d [expr {abs($x - [lindex $::tap_xs $tap])}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $tap
    }
  }
  return $best
}

# Sinks of a clock port: free registers, macro gates and other gates. Each
# gate's sinks are cut into clusters, and each cluster after the first gets
# a copy of the gate with the same enable and scan enable.
proc clock_leaves {port taps} {
  set free {}
  set gates {}
  set macro_gates {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![clock_is_gate $inst]} {
      lappend free [clock_member $iterm]
      continue
    }
    set macro 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} {
      lappend macro_gates $inst
    } else {
      lappend gates $inst
    }
  }

  set leaves {}
  foreach cluster [clock_clusters $free $::clock_leaf_sinks $::clock_leaf_um] {
    lappend leaves [list buffer $cluster {}]
  }
  foreach gate $gates {
    set sinks {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks [clock_member $load]
      }
    }
    foreach cluster [clock_clusters $sinks $::clock_leaf_sinks $::clock_leaf_um] {
      lappend leaves [list gate $cluster $gate]
    }
  }
  return [list $leaves $macro_gates]
}

# Scan enable of a gate copy. A copy far from its gate would load the
# gate's scan-enable leaf with a long wire (in trial D3 two such nets reached
# 331 ps of slew at the slow corner), so a copy whose gate takes scan_en takes
# it from the nearest leaf of the scan-enable tree. A gate whose scan enable
# is some other net keeps it for its copies.
set clock_scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend clock_scan_leaves [list [[$inst findITerm Y] getNet] {*}[clock_centre $inst]]
  }
}

proc clock_scan_enable {net x y} {
  set source $net
  while {[llength [$source getBTerms]] == 0} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {[[lindex [$source getBTerms] 0] getName] ne "scan_en"} {
    return $net
  }
  set best $net
  set distance {}
  foreach leaf $::clock_scan_leaves {
    lassign $leaf leaf_net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $leaf_net
    }
  }
  return $best
}

# Leaf drivers: a buffer for free registers; for gated ones the gate itself
# for its first cluster and a copy for each further one.
proc clock_drivers {port leaves} {
  set drivers {}
  set index 0
  set copies [dict create]
  foreach leaf $leaves {
    lassign $leaf kind sinks gate
    lassign [clock_mean $sinks] x y
    if {$kind eq "buffer"} {
      set inst [clock_cell [clock_leaf_buffer [llength $sinks]] ${port}_leaf_$index $x $y]
      set output [clock_net ${port}_leaf_${index}_net]
      clock_connect [$inst findITerm Y] $output
      set input [$inst findITerm A]
    } else {
      if {![dict exists $copies [$gate getName]]} {
        dict set copies [$gate getName] 0
        set inst $gate
        $inst swapMaster [clock_master [clock_leaf_gate [llength $sinks]]]
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        set output [[$inst findITerm GCLK] getNet]
      } else {
        dict incr copies [$gate getName]
        set copy [dict get $copies [$gate getName]]
        set inst [clock_cell [clock_leaf_gate [llength $sinks]] "[$gate getName]_copy_$copy" $x $y]
        clock_connect [$inst findITerm ENA] [[$gate findITerm ENA] getNet]
        clock_connect [$inst findITerm SE] [clock_scan_enable [[$gate findITerm SE] getNet] $x $y]
        set output [clock_net "[$gate getName]_copy_${copy}_net"]
        clock_connect [$inst findITerm GCLK] $output
      }
      set input [$inst findITerm CLK]
    }
    foreach sink $sinks {
      clock_connect [lindex $sink 0] $output
    }
    set class [expr {[llength $sinks] <= $::clock_small_cluster ? "small" : "full"}]
    lappend drivers [list $input {*}[clock_centre $inst] $class]
    incr index
  }
  set copy_count 0
  foreach count [dict values $copies] {
    incr copy_count $count
  }
  puts "clock tree: $port has [llength $drivers] leaf drivers, [dict size $copies] gates with\
    $copy_count copies, at most [tcl::mathfunc::max 0 {*}[dict values $copies]] of one gate"
  return $drivers
}

# Branches: the leaf drivers of one tap and band, at most
# clock_branch_drivers to a branch buffer at their mean. Drivers of small
# clusters are faster and get branches of their own, which are sized slower.
proc clock_branches {port drivers taps tap_nets} {
  set groups [dict create]
  foreach driver $drivers {
    lassign $driver iterm x y class
    set tap [clock_nearest_tap $x $taps]
    dict lappend groups "$tap [clock_band $y] $class" $driver
  }
  set branches 0
  dict for {key members} $groups {
    lassign $key tap band class
    set parts [expr {([llength $members] + $::clock_branch_drivers - 1) / $::clock_branch_drivers}]
    set sorted [lsort -integer -index 1 $members]
    set size [expr {([llength $sorted] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      lassign [clock_mean $group] x y
      set net [clock_buffer $::clock_branch_cell ${port}_branch_${tap}_${band}_${class}_$part $x $y \
        [dict get $tap_nets $tap]]
      foreach driver $group {
        clock_connect [lindex $driver 0] $net
      }
      incr branches
    }
  }
  puts "clock tree: $port has $branches branch buffers"
}

proc clock_port_x {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A tree from a port: root, trunks, taps, branches and leaves. Trunks is a
# list of {name x taps}. The macro gates hang on a root of their own beside
# the registers' root, so that a macro is clocked about three stages ahead of
# the registers.
proc clock_tree {port root_x trunks} {
  global clock_root_cell clock_trunk_cell clock_tap_cell row_middle tap_xs
  set all_taps [concat {*}[lmap trunk $trunks {lindex $trunk 2}]]
  lassign [clock_leaves $port $all_taps] leaves macro_gates
  set port_net [[$::block findBTerm $port] getNet]
  set root_net [clock_buffer $clock_root_cell ${port}_root $root_x $row_middle $port_net]
  set tap_nets [dict create]
  foreach trunk $trunks {
    lassign $trunk name x trunk_taps
    set net [clock_buffer $clock_trunk_cell ${port}_trunk_$name $x $row_middle $root_net]
    foreach tap $trunk_taps {
      dict set tap_nets $tap [clock_buffer $clock_tap_cell ${port}_tap_$tap [lindex $tap_xs $tap] \
        $row_middle $net]
    }
  }
  clock_branches $port [clock_drivers $port $leaves] $all_taps $tap_nets
  if {[llength $macro_gates] > 0} {
    set macro_net [clock_buffer $clock_root_cell ${port}_macro_root $root_x $row_middle $port_net]
    foreach gate $macro_gates {
      $gate swapMaster [clock_master ICGx4_ASAP7_75t_L]
      clock_connect [$gate findITerm CLK] $macro_net
    }
  }
  puts "clock tree: $port has [llength $macro_gates] macro gates on the macro root"
}

# clk
# The root stands at the spine in the middle of the row. The west and east
# trunk buffers stand at the median tap of their half, equally far from the
# root. The spine tap hangs on the east trunk, so that every tap is two
# buffers below the root.
set port_x [clock_port_x clk]
set spine 0
foreach gap $gaps {
  if {$port_x >= [lindex $gap 0] && $port_x <= [lindex $gap 1]} break
  incr spine
}
set west_taps {}
for {set tap 0} {$tap < $spine} {incr tap} {
  lappend west_taps $tap
}
set east_taps {}
for {set tap [expr {$spine + 1}]} {$tap < [llength $tap_xs]} {incr tap} {
  lappend east_taps $tap
}
proc clock_median_x {taps} {
  return [lindex $::tap_xs [lindex $taps [expr {[llength $taps] / 2}]]]
}
clock_tree clk [lindex $tap_xs $spine] [list \
  [list west [clock_median_x $west_taps] $west_taps] \
  [list east [clock_median_x $east_taps] [concat $spine $east_taps]]]

# ctl_clk
# The control registers lie at the east end, so the control tree has one
# trunk and one tap there, with the same levels as the core tree.
set control_tap [expr {[llength $tap_xs] - 1}]
set control_x [lindex $tap_xs $control_tap]
clock_tree ctl_clk $control_x [list [list east $control_x [list $control_tap]]]

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# sizing
# Each level is sized to a stage delay at the slow corner, from the driver's
# input to its latest load, within a slew limit at the loads, leaves first,
# since a driver's size changes the load of the level above. The figures
# are placement estimates with the clock wire values.
set ::clock_tree_built 1
source $::env(CLAT_SDC)
estimate_parasitics -placement

proc clock_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

proc clock_ports {inst} {
  if {[clock_is_gate $inst]} {
    return {CLK GCLK}
  }
  return {A Y}
}

# delay from input to the latest load, and the largest slew at a load
proc clock_stage {inst} {
  lassign [clock_ports $inst] input output
  set latest 0.0
  set slew 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [clock_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {$latest - [get_property [clock_pin $inst $input] arrival_max_rise]}] $slew]
}

proc clock_size {inst candidates target slew_limit} {
  set best {}
  set best_error {}
  set fallback {}
  set fallback_slew {}
  foreach candidate $candidates {
    $inst swapMaster [clock_master $candidate]
    lassign [clock_stage $inst] delay slew
    if {$fallback_slew eq "" || $slew < $fallback_slew} {
      set fallback $candidate
      set fallback_slew $slew
    }
    if {$slew > $slew_limit} continue
    set error [expr {abs($delay - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best $fallback
  }
  $inst swapMaster [clock_master $best]
  return [clock_stage $inst]
}

proc clock_level {pattern} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc clock_loads {inst} {
  lassign [clock_ports $inst] input output
  set loads {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set clock_leaf_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx5_ASAP7_75t_L}
set clock_upper_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_stage_ps 45.0
set clock_leaf_slew_ps 55.0
set clock_upper_slew_ps 70.0

# leaves
set clock_leaf_delay [dict create]
foreach branch [clock_level {_branch_[0-9]+_[a-z]+_[a-z]+_[0-9]+$}] {
  foreach inst [clock_loads $branch] {
    set candidates [expr {[clock_is_gate $inst] ? $clock_leaf_gates : $clock_leaf_buffers}]
    lassign [clock_size $inst $candidates $clock_stage_ps $clock_leaf_slew_ps] delay slew
    dict lappend clock_leaf_delay [$branch getName] $delay
  }
}

# A swap drops the estimate of the net at the cell's input, so each level
# is estimated again before the level above it is sized.
estimate_parasitics -placement

# branches, to the same delay from branch input to register
foreach branch [clock_level {_branch_[0-9]+_[a-z]+_[a-z]+_[0-9]+$}] {
  set delays [dict get $clock_leaf_delay [$branch getName]]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  clock_size $branch $clock_upper_buffers [expr {2 * $clock_stage_ps - $mean}] $clock_upper_slew_ps
}

estimate_parasitics -placement

# taps
proc clock_registers {inst} {
  set registers {}
  foreach load [clock_loads $inst] {
    set master [[$load getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      lappend registers {*}[clock_registers $load]
    } elseif {![[$load getMaster] isBlock]} {
      lappend registers [clock_pin $load CLK]
    }
  }
  return $registers
}

proc clock_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set clock_taps [clock_level {^clk_tap_[0-9]+$}]
set clock_tap_registers [dict create]
foreach tap $clock_taps {
  clock_size $tap $clock_upper_buffers $clock_stage_ps $clock_upper_slew_ps
  dict set clock_tap_registers [$tap getName] [clock_registers $tap]
}

proc clock_tap_means {} {
  set means [dict create]
  foreach tap $::clock_taps {
    dict set means [$tap getName] [clock_mean_arrival [dict get $::clock_tap_registers [$tap getName]]]
  }
  return $means
}
detailed_placement
estimate_parasitics -placement
set means [clock_tap_means]
foreach tap $clock_taps {
  puts [format "clock tree: %s %s, registers at %.1f ps" [$tap getName] [[$tap getMaster] getName] \
    [dict get $means [$tap getName]]]
}

# register delay
# A macro clock passes two cells and a register clock five, but the macro
# root's net runs the length of the row, and in trial D3 it read about 20 ps
# later on the far banks once extracted than on this estimate, which left
# the banks 61 to 87 ps ahead of the register mean against the 110 ps lead.
# Buffers between the pin and the register root delay every register, not
# the macros, until the macros' mean lead on the estimate reaches 125 ps;
# the macro lead step after the tree trims macros that then come too early.
proc clock_mean_lead {} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set macro_pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend macro_pins [clock_pin $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return [expr {[clock_mean_arrival $registers] - [clock_mean_arrival $macro_pins]}]
}

set clock_root [$block findInst clk_root]
set clock_delays 0
set lead [clock_mean_lead]
while {$lead < 125.0 && $clock_delays < 4} {
  set input [$clock_root findITerm A]
  lassign [clock_centre $clock_root] x y
  set net [clock_buffer BUFx12f_ASAP7_75t_L clk_root_delay_$clock_delays $x $y [$input getNet]]
  clock_connect $input $net
  incr clock_delays
  detailed_placement
  estimate_parasitics -placement
  set lead [clock_mean_lead]
}
puts [format "clock tree: %d delay buffers ahead of the register root, macros %.1f ps ahead of the register mean" \
  $clock_delays $lead]
