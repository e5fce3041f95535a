read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box {out group rect} {
  puts $out "$group [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

proc centre {inst} {
  set rect [$inst getBBox]
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

# a wire as a horizontal and a vertical bar, half a width either side
proc wire {out group from to width} {
  lassign $from x1 y1
  lassign $to x2 y2
  puts $out "$group [expr {min($x1, $x2) - $width}] [expr {$y1 - $width}] [expr {max($x1, $x2) + $width}] [expr {$y1 + $width}]"
  puts $out "$group [expr {$x2 - $width}] [expr {min($y1, $y2) - $width}] [expr {$x2 + $width}] [expr {max($y1, $y2) + $width}]"
}

box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    box $out macro [$inst getBBox]
  }
}

# Each clock driver is drawn with the wires to its loads, in the colour of
# its level. The level comes from the names that clock_tree.tcl gives.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ICG* $master]} {
    set output GCLK
    set level clock_gate
  } elseif {[regexp {^(BUF|INV)} $master]} {
    set output Y
    if {[regexp {_(root|trunk|tap|branch|leaf)_} "${name}_" -> level]} {
      set level clock_$level
    } else {
      set level clock_other
    }
  } else {
    continue
  }
  set iterm [$inst findITerm $output]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
  set width [dict get {clock_root 600 clock_trunk 600 clock_tap 400 clock_branch 200 clock_leaf 60
    clock_gate 60 clock_other 60} $level]
  set from [centre $inst]
  if {$level in {clock_root clock_trunk clock_tap clock_branch}} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        wire $out ${level}_wire $from [centre [$load getInst]] $width
      }
    }
  }
  set rect [$inst getBBox]
  puts $out "$level [expr {[$rect xMin] - 500}] [expr {[$rect yMin] - 500}] [expr {[$rect xMax] + 500}] [expr {[$rect yMax] + 500}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ctl_clk}} {
    foreach pin [$bterm getBPins] {
      box $out pin [$pin getBBox]
    }
  }
}
close $out
