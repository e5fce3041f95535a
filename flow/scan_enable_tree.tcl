# scan_en drives every scan flop's SE pin and every clock gate's SE pin from
# the east edge. It gets a buffer tree by location here, after global
# placement, so that repair does not have to build one from a single net of
# 14,000 loads: leaf buffers of at most 64 loads in tiles of about 11 by 21 um, one column buffer
# for each column of tiles, one group buffer for each eight columns, and a
# root buffer at the port.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]
set columns 32
set rows 4
set columns_per_group 8

proc tree_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc tree_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [tree_pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

proc tree_compare_x {a b} {
  return [expr {[lindex [tree_pin_location $a] 0] - [lindex [tree_pin_location $b] 0]}]
}

proc tree_pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# insert_buffer may add a number to the names that it is given, so a new
# buffer is found as the driver of one of its loads
proc tree_driver_input {iterm} {
  return [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
}

proc tree_loads {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# Timing-driven global placement keeps the buffers that its repair put on
# the net. They are taken out first, so that the tree below is the only one:
# every load is moved back onto scan_en, and the buffers and their nets are
# deleted. remove_buffers is not used, because a name that it fails to match
# makes it remove every buffer of the design.
set net_name scan_en
set root_net [$block findNet $net_name]
set old_buffers {}
set old_nets {}
set nets [list $root_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend old_nets $output_net
        lappend nets $output_net
      }
    } elseif {$net ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan enable tree: [llength $old_buffers] placement buffers removed"
estimate_parasitics -placement

set loads [tree_loads $net_name]
puts "scan enable tree: [llength $loads] loads"

# leaf buffers
set tiles [dict create]
foreach iterm $loads {
  lassign [tree_pin_location $iterm] x y
  set column [expr {min($columns - 1, max(0, int(($x - $core_x) * $columns / $core_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y) * $rows / $core_height)))}]
  dict lappend tiles [list $column $row] $iterm
}
set leaves [dict create]
set leaf_loads 64
dict for {tile iterms} $tiles {
  lassign $tile column row
  set iterms [lsort -command tree_compare_x $iterms]
  set parts [expr {([llength $iterms] + $leaf_loads - 1) / $leaf_loads}]
  set size [expr {([llength $iterms] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $iterms [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set name scan_enable_leaf_${column}_${row}_$part
    insert_buffer -net $net_name -load_pins [tree_pin_names $group] \
      -buffer_cell BUFx12f_ASAP7_75t_L -location [tree_centroid $group] \
      -buffer_name $name -net_name $name
    dict lappend leaves $column [tree_driver_input [lindex $group 0]]
  }
}

# column buffers
set column_buffers [dict create]
dict for {column iterms} $leaves {
  set name scan_enable_column_$column
  insert_buffer -net $net_name -load_pins [tree_pin_names $iterms] \
    -buffer_cell BUFx4f_ASAP7_75t_L -location [tree_centroid $iterms] \
    -buffer_name $name -net_name $name
  dict lappend column_buffers [expr {$column / $columns_per_group}] [tree_driver_input [lindex $iterms 0]]
}

# group buffers
set groups {}
dict for {group iterms} $column_buffers {
  set name scan_enable_group_$group
  insert_buffer -net $net_name -load_pins [tree_pin_names $iterms] \
    -buffer_cell BUFx12f_ASAP7_75t_L -location [tree_centroid $iterms] \
    -buffer_name $name -net_name $name
  lappend groups [tree_driver_input [lindex $iterms 0]]
}

# root buffer at the port
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_x [expr {min([$port_box xMin], [$core xMax] - 1000)}]
set root_y [expr {max(min([$port_box yMin], [$core yMax] - 1000), $core_y)}]
insert_buffer -net $net_name -load_pins [tree_pin_names $groups] \
  -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
  -buffer_name scan_enable_root -net_name scan_enable_root

puts "scan enable tree: [llength [concat {*}[dict values $leaves]]] leaf, [dict size $leaves] column and [llength $groups] group buffers"
