# Clock leaves
#
# The global router holds only the clock nets that drive no register to the
# clock layers (M4 to M7). A leaf net, which drives the registers' clock pins,
# routes on the signal layers like any other net, and mostly on M2 and M3,
# whose resistance is two to four times that of M4 to M7. In runs R4 and R5
# every clock pin over the 60 ps slew limit at the typical corner hung on a
# leaf net whose pins spread over more than 34 um (half perimeter); the leaf
# nets under 30 um reached 42.2 ps at most. Two things make a leaf long:
#
# - Outlying sinks. The tree builder clusters the sinks of a branch coarsely:
#   a leaf buffer stands among its sinks, and a few more lie 20 to 60 um away
#   (in R5, u_downstream.u_buffer.u_beat_buffer.compare_data, the latest
#   register, 59 um from the buffer of clknet_leaf_228_clk_regs, whose other
#   eleven sinks lie within 10 um of it).
# - Sinks spread along a channel. Small gated branches hang a few sinks each
#   on the leaves of a small tree, spread 40 to 110 um along a slice channel.
#
# Step 1, outlying sinks: a register more than CLOCK_LEAF_FAR_UM from its
# leaf buffer moves to the nearest leaf buffer of the same branch (the same
# clock gate or port above it, through buffers and inverters, with the same
# number of inversions) that lies within CLOCK_LEAF_NEAR_UM and at most half
# as far, whose registers arrive no later than this one, and whose pins stay
# within CLOCK_LEAF_SPLIT_UM with it. A register on a port path stays, and no
# register moves onto a leaf that clocks one, since the port skew limit binds
# those arrivals. On a leaf whose latest register is within
# CLOCK_LEAF_LATE_PS of the latest register, an outlier that no leaf takes
# gets a buffer of its own (one for each group within CLOCK_LEAF_OUTLIER_UM),
# fed from the leaf buffer's input net, so that it keeps the stage count: a
# later stage there would add to the skew over all registers. This applies to
# the free register trees only (the branch of clk or ctl_clk). On a gated
# branch the input net is a clock gate's output, whose one-times cell took 62
# to 79 ps a stage with such buffers on it in run R6, and made its registers
# the latest. A leaf buffer whose registers have all moved is removed, with
# the tree builder's dummy loads on its net.
#
# Step 2, long leaves: a leaf net whose pins still spread over
# CLOCK_LEAF_SPLIT_UM is split behind its buffer. Its sinks are cut, by
# recursive bisection along the longer side, into groups within
# CLOCK_LEAF_GROUP_UM, and each group gets a buffer at its centre, driven by
# the leaf's buffer. The leaf's net then clocks no register, so the long
# distance is routed on the clock layers (without the double-spacing rule:
# see grt_pre.tcl), and every new leaf is short. The tree above keeps its
# loads: copies of the leaf buffer fed from its input net (trials T5, and
# T14's readings) loaded those nets and delayed the other leaves under them,
# which moved port registers out of the port skew limit. The cost is one
# buffer stage on each split leaf. A leaf that clocks a register on a port
# path is left alone, and a split that makes one of its registers later than
# the latest register before the split (placement estimate) is undone.
#
# The trials that led here are in runs/clock-leaves.rst (T7 to T14). The
# detailed placement after the repair legalizes the new buffers.

set clock_leaf_split_um 30.0
set clock_leaf_group_um 24.0
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
set clock_leaf_far_um 20.0
set clock_leaf_near_um 20.0
set clock_leaf_late_ps 30.0
set clock_leaf_outlier_um 15.0
set clock_leaf_outlier_buffer BUFx12f_ASAP7_75t_L

# centre of an instance in database units
proc clock_leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# half perimeter of a list of {iterm x y} in um
proc clock_leaf_span {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# bisection at the median of the longer side
proc clock_leaf_groups {members limit} {
  if {[llength $members] < 2 || [clock_leaf_span $members] <= $limit} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [clock_leaf_groups [lrange $sorted $half end] $limit]]
}

proc clock_leaf_group_centre {group} {
  set x 0
  set y 0
  foreach member $group {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# sequential cells and macros end a port path
proc clock_leaf_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Registers on port paths: those that a data input reaches, or that reach a
# data output, through logic alone. Clocks, resets and the test ports are no
# data ports.
proc clock_leaf_port_registers {} {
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
        set inst [$iterm getInst]
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[clock_leaf_sequential $inst]} {
          if {![string match ICG* [[$inst getMaster] getName]]} {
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
  return $registers
}

# the driver of a net, or NULL
proc clock_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net's branch: the first net upward that a clock gate or a port drives,
# through the tree's buffers and inverters, and the inversions on the way.
proc clock_leaf_branch {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_leaf_driver $net]
    if {$driver eq "NULL"} break
    set name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $name]} break
    if {[string match *INV* $name]} {
      set inversions [expr {1 - $inversions}]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [list [$net getName] $inversions]
}

# arrival of the latest register among {iterm x y} members
proc clock_leaf_latest {members} {
  set latest 0.0
  set found 0
  foreach member $members {
    set iterm [lindex $member 0]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      incr found
    }
  }
  if {$found == 0} {
    error "clock leaves: no sink of [[[lindex $members 0 0] getNet] getName] found in the timer"
  }
  return $latest
}

# Leaf nets driven by a tree buffer, in a fixed order so that the new names
# repeat run to run: name -> dict of net, buffer centre, pins box, branch,
# latest arrival, whether it clocks a port register.
proc clock_leaf_table {port_registers} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    set name [$net getName]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $leaves $name]} {
      if {$arrival > [dict get $leaves $name latest]} {
        dict set leaves $name latest $arrival
      }
      continue
    }
    set driver [clock_leaf_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [clock_leaf_centre [$driver getInst]] x y
    set box [list $x $y $x $y]
    set port 0
    foreach iterm [$net getITerms] {
      lassign [clock_leaf_centre [$iterm getInst]] ix iy
      set box [list [expr {min([lindex $box 0], $ix)}] [expr {min([lindex $box 1], $iy)}] \
                    [expr {max([lindex $box 2], $ix)}] [expr {max([lindex $box 3], $iy)}]]
      if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        set port 1
      }
    }
    dict set leaves $name [dict create net $net x $x y $y box $box \
      branch [clock_leaf_branch $net] latest $arrival port $port]
  }
  return $leaves
}

proc clock_leaf_outliers {port_registers far_um near_um split_um late_ps group_um buffer_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "clock leaves: no master $buffer_name"
  }
  set leaves [clock_leaf_table $port_registers]
  set latest 0.0
  dict for {name info} $leaves {
    set latest [expr {max($latest, [dict get $info latest])}]
  }
  set names [lsort [dict keys $leaves]]
  set moved 0
  set stranded {}
  foreach name $names {
    set info [dict get $leaves $name]
    foreach iterm [[dict get $info net] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      if {[dict exists $port_registers [$inst getName]]} continue
      lassign [clock_leaf_centre $inst] sx sy
      set distance [expr {double(abs($sx - [dict get $info x]) + abs($sy - [dict get $info y])) / $dbu}]
      if {$distance <= $far_um} continue
      set arrival [clock_leaf_latest [list [list $iterm $sx $sy]]]
      set best ""
      set best_distance 0.0
      foreach other $names {
        set oinfo [dict get $leaves $other]
        if {$other eq $name || [dict get $oinfo port]} continue
        if {[dict get $oinfo branch] ne [dict get $info branch]} continue
        set od [expr {double(abs($sx - [dict get $oinfo x]) + abs($sy - [dict get $oinfo y])) / $dbu}]
        if {$od > $near_um || $od > $distance / 2.0} continue
        if {[dict get $oinfo latest] > $arrival} continue
        lassign [dict get $oinfo box] x0 y0 x1 y1
        set span [expr {double(max($x1, $sx) - min($x0, $sx) + max($y1, $sy) - min($y0, $sy)) / $dbu}]
        if {$span > $split_um} continue
        if {$best eq "" || $od < $best_distance} {
          set best $other
          set best_distance $od
        }
      }
      if {$best eq ""} {
        set free [expr {[lindex [dict get $info branch] 0] in {clk ctl_clk}}]
        if {$free && [dict get $info latest] > $latest - $late_ps} {
          dict lappend stranded $name [list $iterm $sx $sy]
        }
        continue
      }
      $iterm disconnect
      $iterm connect [dict get $leaves $best net]
      lassign [dict get $leaves $best box] x0 y0 x1 y1
      dict set leaves $best box [list [expr {min($x0, $sx)}] [expr {min($y0, $sy)}] \
                                      [expr {max($x1, $sx)}] [expr {max($y1, $sy)}]]
      incr moved
    }
  }
  set buffers 0
  set sinks 0
  foreach name [lsort [dict keys $stranded]] {
    set parent [[[[clock_leaf_driver [dict get $leaves $name net]] getInst] findITerm A] getNet]
    set part 0
    foreach group [clock_leaf_groups [dict get $stranded $name] $group_um] {
      lassign [clock_leaf_group_centre $group] gx gy
      set buffer [odb::dbInst_create $block $buffer_master ${name}_outlier$part]
      $buffer setLocation [expr {$gx - [$buffer_master getWidth] / 2}] [expr {$gy - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set net [odb::dbNet_create $block ${name}_outlier${part}_net]
      $net setSigType CLOCK
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
        incr sinks
      }
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      incr part
      incr buffers
    }
  }

  # leaves left without a register
  set removed 0
  foreach name $names {
    set net [dict get $leaves $name net]
    set driver [clock_leaf_driver $net]
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      } else {
        incr registers
      }
    }
    if {$registers > 0} continue
    foreach inst $loads {
      odb::dbInst_destroy $inst
    }
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock leaves: $moved outlying registers moved to a nearer leaf, $sinks on $buffers buffers of their own, $removed emptied leaves removed"
}

proc clock_leaf_split {port_registers split_um group_um buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "clock leaves: no master $buffer_name"
  }
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  set leaves [clock_leaf_table $port_registers]
  set latest 0.0
  dict for {name info} $leaves {
    set latest [expr {max($latest, [dict get $info latest])}]
  }
  set kept 0
  set made {}
  foreach name [lsort [dict keys $leaves]] {
    set net [dict get $leaves $name net]
    set driver [clock_leaf_driver $net]
    set members {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend members [list $iterm {*}[clock_leaf_centre [$iterm getInst]]]
      }
    }
    set pins [concat $members [list [list $driver {*}[clock_leaf_centre [$driver getInst]]]]]
    if {[clock_leaf_span $pins] <= $split_um} continue
    if {[dict get $leaves $name port]} {
      incr kept
      continue
    }
    set part 0
    set parts {}
    foreach group [clock_leaf_groups $members $group_um] {
      lassign [clock_leaf_group_centre $group] gx gy
      set buffer [odb::dbInst_create $block $buffer_master ${name}_group$part]
      $buffer setLocation [expr {$gx - $width / 2}] [expr {$gy - $height / 2}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set group_net [odb::dbNet_create $block ${name}_group${part}_net]
      $group_net setSigType CLOCK
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      lappend parts [list $buffer $group_net $group]
      incr part
    }
    lappend made [list $name $net $parts]
  }

  # splits that made a register later than the latest one before
  estimate_parasitics -placement
  set split 0
  set buffers 0
  set sinks 0
  set undone 0
  foreach leaf $made {
    lassign $leaf name net parts
    set worst 0.0
    foreach part $parts {
      set worst [expr {max($worst, [clock_leaf_latest [lindex $part 2]])}]
    }
    if {$worst > $latest} {
      foreach part $parts {
        lassign $part buffer group_net group
        foreach member $group {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $group_net
      }
      incr undone
      continue
    }
    incr split
    incr buffers [llength $parts]
    foreach part $parts {
      incr sinks [llength [lindex $part 2]]
    }
  }
  puts "clock leaves: $split leaf nets over $split_um um split, $buffers group buffers for $sinks sinks; $kept kept for their port registers, $undone undone for a register later than [format %.1f $latest] ps"
}

# propagated clocks for the arrivals
set ::clock_tree_built 1
source $::env(CLAT_SDC)
estimate_parasitics -placement
set clock_leaf_ports [clock_leaf_port_registers]
puts "clock leaves: [dict size $clock_leaf_ports] registers on port paths"
clock_leaf_outliers $clock_leaf_ports $clock_leaf_far_um $clock_leaf_near_um $clock_leaf_split_um \
  $clock_leaf_late_ps $clock_leaf_outlier_um $clock_leaf_outlier_buffer
estimate_parasitics -placement
clock_leaf_split $clock_leaf_ports $clock_leaf_split_um $clock_leaf_group_um $clock_leaf_buffer
global_connect
