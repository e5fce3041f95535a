set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner
foreach flavour {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(POWER_ODB)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(CLAT_MODE) func
set ::clock_tree_built 1
source $root/constraints/clat.sdc
set_cmd_units -time ns -capacitance pF -resistance kOhm

# the activity file keeps its table in the namespace so
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set scene [sta::cmd_scene]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# macros
# An access gates the macro clock on for one cycle, so a clock pin's
# transition density over twice the core frequency is its accesses a cycle.
# The macro figures are estimates, since the fakeram Liberty charges a fixed
# energy on each clock edge and states a leakage that no silicon stands behind.
set rows {}
set macro_total 0.0
set macros {}
foreach block_inst [[ord::get_db_block] getInsts] {
  if {[[$block_inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$block_inst getName]]
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  set clock_pins [get_pins -quiet -of_objects $inst -filter "is_clock"]
  set rate 0.0
  foreach pin $clock_pins {
    set density [lindex [get_property $pin activity] 0]
    set rate [expr {max($rate, $density * $period / 2.0)}]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set macro_total [expr {$macro_total + $total}]
  lappend rows [list $name $cell [format %.3f $rate] [milliwatts $internal] [milliwatts $leakage] \
                  [milliwatts $total]]
}

# groups
# design_power gives total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total.
set groups [sta::design_power $scene]
set names {total registers logic clock macros pads}
set out stdout
if {[info exists ::env(POWER_OUT)]} {
  set out [open $::env(POWER_OUT) w]
}
puts $out "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach name $names index {0 1 2 3 4 5} {
  lassign [lrange $groups [expr {$index * 4}] [expr {$index * 4 + 3}]] internal switching leakage total
  puts $out "$name\t[milliwatts $internal]\t[milliwatts $switching]\t[milliwatts $leakage]\t[milliwatts $total]"
}
puts $out ""
puts $out "macro (estimate)\tcell\taccesses_per_cycle\tinternal_mw\tleakage_mw\ttotal_mw"
foreach row $rows {
  puts $out [join $row \t]
}
puts $out "macros\t\t\t\t\t[milliwatts $macro_total]"
if {$out ne "stdout"} {
  close $out
}
