# The scan-enable tree is built first, while the placement's parasitics still
# match the netlist. Stitching changes connections directly in the database.
source $::env(CLAT_ROOT)/flow/scan_enable_tree.tcl

set block [ord::get_db_block]

# clock domains
# A clock pin is traced back through clock gates, buffers and inverters to
# its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

set domains [dict create]
set ports_of_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $ports_of_nets $net_name]} {
    dict set ports_of_nets $net_name [clock_port $clock_net]
  }
  dict lappend domains [dict get $ports_of_nets $net_name] $inst
}
foreach port [dict keys $domains] {
  if {$port ni {clk ctl_clk}} {
    utl::error FLW 621 "[llength [dict get $domains $port]] scan flops clocked from '$port'"
  }
}

# chain order
# Every chain starts and ends at the east edge, where the scan pins are. It
# runs west through the upper half of its band and back east through the
# lower half.
proc placed {flops} {
  return [lmap inst $flops {list {*}[$inst getLocation] $inst}]
}

proc u_order {records} {
  set records [lsort -integer -decreasing -index 1 $records]
  set half [expr {[llength $records] / 2}]
  set west [lsort -integer -decreasing -index 0 [lrange $records 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $records $half end]]
  return [lmap record [concat $west $east] {lindex $record 2}]
}

# The core domain fills chains 0 to 6 in bands from north to south, and
# chain 7 takes the ctl_clk domain.
set core_records [lsort -integer -decreasing -index 1 [placed [dict get $domains clk]]]
set core_chains 7
set chains {}
set total [llength $core_records]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [u_order [lrange $core_records $first $last]]
}
lappend chains [u_order [placed [dict get $domains ctl_clk]]]

# A chain must not end on a reset synchronizer, whose first stage would then
# drive scan_out as well. The last other flop is moved to the end.
proc synchronizer {inst} {
  return [regexp {^u_(core|ctl)_reset\.} [$inst getName]]
}

set ordered {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [synchronizer [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 622 "a chain holds nothing but synchronizer flops"
  }
  set tail [lindex $chain $index]
  lappend ordered [concat [lreplace $chain $index $index] [list $tail]]
}
set chains $ordered

# stitching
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

# Port buffers are of the kind that buffer_ports put on the outputs. Each
# starts next to its pin, and detailed placement moves it into a row.
set ::port_buffer_master NULL
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set master [[[$net getFirstOutput] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    set ::port_buffer_master $master
    break
  }
}
if {$::port_buffer_master eq "NULL"} {
  utl::error FLW 626 "no output port buffer to copy"
}

proc port_buffer {port name input output} {
  set block [ord::get_db_block]
  set master $::port_buffer_master
  set buffer [odb::dbInst_create $block $master $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set tie_net [$block findNet scan_tie]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # scan_in, through a port buffer
  # buffer_ports skipped the scan ports, which had no load or a tie until
  # now, so their buffers are added here.
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $port_net
  }
  if {[llength [$port_net getITerms]] > 0} {
    utl::error FLW 625 "scan_in\[$chain\] already has a load"
  }
  set input_net [odb::dbNet_create $block "scan_in_$chain"]
  port_buffer $input_port "scan_in_buffer_$chain" $port_net $input_net
  reconnect [[lindex $flops 0] findITerm SI] $input_net

  for {set position 1} {$position < [llength $flops]} {incr position} {
    set previous [lindex $flops [expr {$position - 1}]]
    reconnect [[lindex $flops $position] findITerm SI] [output_net $previous]
  }

  # scan_out, whose tie goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [[$port_net getFirstOutput] getInst]
  set last_net [output_net [lindex $flops end]]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    set tie_net_out [$buffer_input getNet]
    set tie_cell [[$tie_net_out getFirstOutput] getInst]
    reconnect $buffer_input $last_net
    if {[llength [$tie_net_out getITerms]] == 1} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie_net_out
    }
  } elseif {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    port_buffer $port "scan_out_buffer_$chain" $last_net $port_net
  } else {
    utl::error FLW 623 "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
  }
}

if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 624 "[expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

# chain list for the shift simulation
set list_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set out [open $list_file w]
puts $out "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk" : "ctl_clk"}]
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $out "$chain\t$position\t$clock\t[$inst getName]"
    incr position
  }
}
close $out
# the tree stage reorders the chains from this copy and rewrites the list
file copy -force $list_file [file join $::env(RESULTS_DIR) scan_chains_placed.tsv]
puts "scan stitch: chains of [join [lmap chain $chains {llength $chain}] {, }] flops, listed in $list_file"
