set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 611 "scan_en has no net to take the scan enables"
}
set scan_enable [$scan_enable_port getNet]

# SI tie until stitching
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_pin] connect $tie_net

# flops to scan flops
# odb refuses swapMaster here because SDFH has two more pins than DFFHQN,
# so each flop is rebuilt under its own name and its nets are carried over.
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 612 "no SDFH$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr count
}

set left [lmap inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $left] > 0} {
  utl::error FLW 613 "flops without a scan twin: [lrange $left 0 9]"
}
puts "scan replace: $count flops swapped for SDFH, SE on [$scan_enable getName], SI on [$tie_net getName]"
