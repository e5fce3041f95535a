# The builder's tree gets its leaf repairs and SLVT buffers here. The drawn
# tree (clock_tree.tcl) is sized as it is built and needs neither.
if {$::env(CLOCK_TREE) eq "builder"} {
  # Long leaf nets are split first, so that the scan chains are regrouped by
  # the leaves that the tree ends with.
  source $::env(CLAT_ROOT)/flow/clock_leaves.tcl

  # clock buffers in SLVT
  # The tree's buffers and inverters take the SLVT twin of their LVT cell, which
  # has the same outline and pins and about 12% less delay. The whole tree scales
  # with it: on run R5's tree with the leaf steps above, a global-route reading
  # at the slow corner put the latest register 59 ps earlier (473.8 to 414.9 ps),
  # the spread over the registers at 92.0 ps instead of 110.1 ps, and the port
  # registers within 38.5 ps of their mean instead of 49.2 ps. The clock gates
  # stay LVT: in the same reading SLVT gates moved the gated registers ahead of
  # the free ones and widened the spread to 98.6 ps. The delay buffers added
  # below (macro lead, control clock) stay LVT, since they are counted to a
  # target.
  set clock_cells_slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV).*_ASAP7_75t_L$} $master_name]} continue
    set clock_output [llength [get_pins -quiet -of_objects [get_cells [$inst getName]] \
      -filter "is_clock==1 && direction==output"]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_output 1
      }
    }
    if {!$clock_output} continue
    set twin [[ord::get_db] findMaster [string range $master_name 0 end-1]SL]
    if {$twin eq "NULL"} {
      utl::error FLW 640 "clock buffers: no SLVT twin of $master_name"
    }
    $inst swapMaster $twin
    incr clock_cells_slvt
  }
  puts "clock buffers: $clock_cells_slvt tree cells swapped to SLVT"
}

source $::env(CLAT_ROOT)/flow/scan_reorder.tcl

# macro clock gates
# A macro's clock pin is the only load of its gate, so the tree builder leaves
# the net alone, and a one-times gate drives the pin's 25 fF at about 230 ps
# of slew. Those gates are sized up to four times.
set macro_gates {}
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $macro_gate_master
      lappend macro_gates $inst [$iterm getInst] [[$iterm getMTerm] getName]
      break
    }
  }
}
puts "macro clock gates sized to ICGx4: [expr {[llength $macro_gates] / 3}]"

# port delays
# The SDC places the port delays at the mean clock arrival once the tree is
# built, so it is read again before timing repair, and again after the
# control tree is delayed.
set ::clock_tree_built 1
source $::env(CLAT_SDC)
estimate_parasitics -placement

# control clock delay
# clk and ctl_clk come from one generator, but the control tree is a tenth the
# size of the core tree and arrives about 90 ps earlier, which the
# configuration and counter crossings would pay for in hold buffers. Buffers
# at the ctl_clk port bring its mean arrival within one buffer delay of the
# core's.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The delay buffers stand beside the control tree's root, so that the long
# wire from the port stays on the port's driver. In run R3 they stood at the
# port and a two-times buffer drove that wire: its estimate read 31 ps more
# than the extraction, so ctl_clk came out 42 ps ahead of clk instead of
# 3.5 ps, and the control-to-core copies missed hold at the fast corner.
set block [ord::get_db_block]
set root_x 0
set root_y 0
set root_count 0
foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
  set box [[$iterm getInst] getBBox]
  incr root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr root_count
}
set delay_x [expr {$root_x / $root_count}]
set delay_y [expr {$root_y / $root_count}]
set delay_count 0
set gap [expr {[mean_arrival clk] - [mean_arrival ctl_clk]}]
puts "control clock: [format %.1f $gap] ps behind the core clock before delay"
while {$gap > 12.0 && $delay_count < 16} {
  set port_net [[$block findBTerm ctl_clk] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$port_net getName] \
    -buffer_name ctl_clk_delay_$delay_count -net_name ctl_clk_delay_net_$delay_count \
    -location [list [ord::dbu_to_microns $delay_x] [ord::dbu_to_microns $delay_y]]
  incr delay_count
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] - [mean_arrival ctl_clk]}]
}
puts "control clock: $delay_count delay buffers, [format %.1f $gap] ps behind the core clock"
source $::env(CLAT_SDC)
estimate_parasitics -placement

# Each delay buffer and its output net get distinct names: insert_buffer
# appends a number to each, and in run R4 the two came out equal, which no
# Verilog netlist can hold.

# macro clock lead
# The banks are clocked ahead of the registers by the lead that the timing
# budget gives the one-cycle lookup, which the bank inputs can afford because
# their request registers sit beside the banks. A macro that arrives earlier
# than that gets delay buffers at its gate's clock input.
# The drawn tree's estimate reads the macro clocks 20 to 40 ps earlier than
# extraction does, since the macro root's net runs the length of the row
# (trials D3 and D6): in D6 a delay buffer on eight macro gates, each added
# on an estimated lead of 116 to 125 ps, left four banks 67 to 73 ps ahead
# once extracted, under the 80 ps floor. With that tree a macro therefore
# gets a delay buffer only where the estimate reads it more than 45 ps
# early, which the register delay of the tree stage (a mean lead of 125 ps
# on the estimate) leaves to an outlier.
set macro_lead 110.0
set macro_tolerance [expr {$::env(CLOCK_TREE) eq "designed" ? 45.0 : 15.0}]
set flop_total 0.0
set flop_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set flop_total [expr {$flop_total + [get_property $pin arrival_max_rise]}]
  incr flop_count
}
set macro_target [expr {$flop_total / $flop_count - $macro_lead}]
puts [format "macro clocks: target arrival %.1f ps, %.0f ps ahead of the register mean" $macro_target $macro_lead]
foreach {gate macro pin_name} $macro_gates {
  set clock_pin [get_pins [$macro getName]/$pin_name]
  set buffers 0
  set box [$gate getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  while {[get_property $clock_pin arrival_max_rise] < $macro_target - $macro_tolerance && $buffers < 8} {
    set gate_input [$gate findITerm CLK]
    regsub -all {[^A-Za-z0-9]+} [$macro getName]_clock_delay_$buffers _ name
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$gate_input getNet] getName] \
      -load_pins [list [$gate getName]/CLK] -buffer_name $name -net_name ${name}_net -location $location
    incr buffers
    estimate_parasitics -placement
  }
  puts [format "macro clocks: %s at %.1f ps after %d delay buffers" [$macro getName] \
    [get_property $clock_pin arrival_max_rise] $buffers]
}

# The regrouped chains have new SI nets, some of them long, which the repair
# during placement never saw. The slew margin is the flow's (SLEW_MARGIN).
repair_design_helper

# setup and hold at both corners
# The flow's hold margin was measured against global-route estimates, and
# is applied there. Here, on placement estimates, repair keeps the 5 ps that
# run R3 used: in a trial on R3's placement, 15 ps here doubled the hold
# buffers (3,138 to 6,272).
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper
detailed_placement
check_placement -verbose

# clock wires
# Clock nets get double spacing on M5 and M6. Double width is not in those
# layers' width tables, and the detailed router left such wires as faults.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_2s -spacing $spacings
assign_ndr -ndr clock_2s -all_clocks

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
