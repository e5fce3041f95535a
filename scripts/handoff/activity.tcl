source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC)

# The sign-off's workload file keys each pin by its name with the divider
# written as a dot, in transitions per second.
namespace eval ::so {}
source $::env(WORKLOAD)
set period [expr {[get_property [get_clocks clk] period] * [sta::time_ui_sta 1.0]}]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

set out [open $::env(ACTIVITY) w]
puts $out "# written by scripts/handoff/activity.tcl from the virus workload on the final netlist"
puts $out "# -activity counts transitions per period of clk (1 ns), so read it after the constraints of mode func"
set ports 0
set pins 0
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports || ![info exists ::so::activity($port)]} {
    continue
  }
  lassign $::so::activity($port) density duty
  puts $out [format "set_power_activity -input_ports \[get_ports {%s}\] -activity %.6g -duty %.6g" \
    $port [expr {$density * $period}] $duty]
  incr ports
}
foreach pin [lsort [lmap pin [get_pins -hierarchical *] {get_full_name $pin}]] {
  set key [string map {/ .} $pin]
  if {![info exists ::so::activity($key)]} {
    continue
  }
  lassign $::so::activity($key) density duty
  puts $out [format "set_power_activity -pins \[get_pins {%s}\] -activity %.6g -duty %.6g" \
    $pin [expr {$density * $period}] $duty]
  incr pins
}
close $out
puts "activity: $ports ports and $pins pins of [llength [get_pins -hierarchical *]]"
