# Long clock leaves
#
# The global router holds only the clock nets that drive no register to the
# clock layers (M4 to M7). A leaf net, which drives the registers' clock pins,
# routes on the signal layers like any other net, and mostly on M2 and M3,
# whose resistance is two to four times that of M4 to M7. In run R4 every
# clock pin over the 60 ps slew limit at the typical corner sat on a leaf net
# whose pins (driver and sinks) spread over more than 34 um of half
# perimeter, routed with 40 to 90 um of M2 and M3 wire; the leaf nets under
# 30 um reached 42.2 ps at most. Most long leaves belong to small gated
# branches, whose registers lie along a slice channel and which the tree
# builder does not cluster; in others the sinks lie close together but the
# leaf buffer stands 30 to 40 um away, at a tap of the branch's H-tree.
#
# Each leaf net whose pins spread over clock_leaf_split_um is cut, by
# recursive bisection along the longer side, into groups of sinks that spread
# over clock_leaf_group_um at most. The leaf's buffer moves to the centre of
# the group nearest to it (for a leaf of one group, that is all), and each
# other group gets a BUFx6f at its own centre, fed from the buffer's input
# net. That net then clocks no register, so the long distance is routed on
# the clock layers. The copies are smaller than the leaf buffer because they
# load that input net: with BUFx24 copies (2.1 to 2.7 fF each) a gated
# branch's root net with 12 copies on it read 268 to 306 ps of slew at its
# far loads on global-route parasitics against 64 to 87 ps estimated at
# placement, and the hold misses at the start of global route reached
# -90.9 ps. Leaves driven by a clock gate or a port are left alone (none was
# over the limit in run R4). The detailed placement after the repair
# legalizes the moved buffers and the copies.

set clock_leaf_split_um 30.0
set clock_leaf_group_um 24.0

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

proc split_clock_leaves {split_um group_um} {
  set block [ord::get_db_block]
  # leaf nets in a fixed order, so that the copies' names repeat run to run
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
      dict set leaves [$net getName] $net
    }
  }
  set split 0
  set copies 0
  foreach name [lsort [dict keys $leaves]] {
    set net [dict get $leaves $name]
    set driver NULL
    set members {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend members [list $iterm {*}[clock_leaf_centre [$iterm getInst]]]
    }
    # only leaves driven by a tree buffer
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set input_net [[$buffer findITerm A] getNet]
    if {$input_net eq "NULL"} continue
    set pins [concat $members [list [list $driver {*}[clock_leaf_centre $buffer]]]]
    if {[clock_leaf_span $pins] <= $split_um} continue

    # A leaf whose sinks already lie within the group limit keeps one group:
    # its buffer then only moves to the sinks' centre.
    set groups [clock_leaf_groups $members $group_um]
    # the buffer keeps the group nearest to it
    lassign [clock_leaf_centre $buffer] bx by
    set nearest 0
    set best -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [clock_leaf_group_centre [lindex $groups $i]] gx gy
      set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    set copy_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set width [$master getWidth]
    set height [$master getHeight]
    set part 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [clock_leaf_group_centre $group] gx gy
      set origin [list [expr {$gx - $width / 2}] [expr {$gy - $height / 2}]]
      if {$i == $nearest} {
        $buffer setLocation {*}$origin
        $buffer setPlacementStatus PLACED
        continue
      }
      set copy [odb::dbInst_create $block $copy_master [$buffer getName]_part$part]
      $copy setLocation {*}$origin
      $copy setPlacementStatus PLACED
      $copy setSourceType TIMING
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block ${name}_part$part]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr part
      incr copies
    }
    incr split
  }
  global_connect
  puts "clock leaves: $split leaf nets over $split_um um split or moved, $copies buffer copies"
}

split_clock_leaves $clock_leaf_split_um $clock_leaf_group_um
