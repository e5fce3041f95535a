# scan order by clock leaf
# Neighbours in a chain that hang on different branches of the tree share
# little of it, so the clock derates leave their SI paths short of hold.
# Each chain keeps its flops, which are regrouped by their clock net in the
# order the placement gave.
# The stage reads the chain list that placement wrote and writes its own,
# so that a stage run again from the same placement reads the same list:
# trial D7 began from a copy of a build whose tree stage had already
# rewritten a single list in place, reordered its chains from that, and
# came out different from run R10, a clean run from the same placement.
set block [ord::get_db_block]
set placed_file [file join $::env(RESULTS_DIR) scan_chains_placed.tsv]
set list_file [file join $::env(RESULTS_DIR) scan_chains.tsv]

set chains [dict create]
set input [open $placed_file r]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line \t] chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 631 "scan flop $name of chain $chain is gone"
  }
  dict lappend chains $chain [list $inst $clock]
}
close $input

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The pin that takes the last flop's output toward scan_out, through any
# buffers that repair added. The walk stops below a net with other loads:
# repair may have put a buffer on the flop's output that drives functional
# loads as well as the path to scan_out (run R12, chain of
# context_top_word[1][7]), and moving that buffer's input would move those
# loads to the new last flop.
proc scan_out_input {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set load NULL
  while {1} {
    if {$load ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $load
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $load
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} {
      utl::error FLW 632 "scan_out\[$chain\] is driven through [$inst getName], not a buffer"
    }
    set net [$load getNet]
  }
}

proc synchronizer {inst} {
  return [regexp {^u_(core|ctl)_reset\.} [$inst getName]]
}

set changed {}
set output [open $list_file.new w]
puts $output "chain\tposition\tclock\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set records [dict get $chains $chain]
  set flops [lmap record $records {lindex $record 0}]
  set clock [lindex $records 0 1]

  # groups in the order of their mean position
  set groups [dict create]
  set position 0
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {net members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend keyed [list [expr {double($total) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # no chain ends on a synchronizer
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [synchronizer [lindex $order $index]]} {
    incr index -1
  }
  set tail [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $tail]]

  # stitching
  set out_pin [scan_out_input $chain]
  set chain_input [$block findNet scan_in_$chain]
  if {$chain_input eq "NULL"} {
    utl::error FLW 633 "no net scan_in_$chain from the scan_in\[$chain\] buffer"
  }
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net ne "NULL"} {
      lappend changed $net
    }
  }
  lappend changed [$out_pin getNet]
  reconnect [[lindex $order 0] findITerm SI] $chain_input
  for {set position 1} {$position < [llength $order]} {incr position} {
    reconnect [[lindex $order $position] findITerm SI] [output_net [lindex $order [expr {$position - 1}]]]
  }
  reconnect $out_pin [output_net [lindex $order end]]

  set position 0
  foreach flop $order {
    puts $output "$chain\t$position\t$clock\t[$flop getName]"
    incr position
  }
  puts "scan reorder: chain $chain, [llength $order] flops on [dict size $groups] clock nets"
}
close $output
file rename -force $list_file.new $list_file

# buffers that drove only old scan paths
set removed 0
set pending $changed
while {[llength $pending] > 0} {
  set next {}
  foreach net [lsort -unique $pending] {
    if {[catch {$net getName}]} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $upstream
    incr removed
  }
  set pending $next
}
puts "scan reorder: $removed buffers of the old scan paths removed"
