# Repair after global route
#
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), because it
# times the ports against the reference registers that the SDC found at the
# tree stage on placement estimates. The SDC is read here again on the
# global-route estimates, as the sign-off reads it on the extraction, so that
# the port delays count from the mean clock arrival that routing gives.
#
# Two rounds follow. The repair works on estimates for the nets that it
# changes, and the incremental route after it moves them again: in run R3
# one round repaired setup to its 30 ps margin, and read -13.2 ps once the
# hold buffers were routed. The second round on the routed estimates closes
# what the first left.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(CLAT_SDC)
estimate_parasitics -global_routing
puts "after global route, with the SDC read again:"
report_worst_slack -max
report_worst_slack -min
report_tns

proc grt_repair_round {round} {
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "after repair round $round:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

grt_repair_round 1
grt_repair_round 2
report_check_types -max_slew -max_capacitance

# Clock-pin slew on the global-route estimates, at the slow corner (the
# sign-off judges it at the typical corner, where it is lower). The leaf nets
# are routed on the signal layers, so these are the figures that the leaf
# split in clock_leaves.tcl aims at.
set clock_pins 0
set clock_slew_worst 0.0
set clock_slew_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr clock_pins
  if {$slew > $clock_slew_worst} {
    set clock_slew_worst $slew
    set clock_slew_pin [get_full_name $pin]
  }
  if {$slew > 60.0} {
    incr clock_slew_over
  }
}
puts [format "clock-pin slew: worst %.1f ps at %s, %d of %d pins over 60 ps (slow corner)" \
  $clock_slew_worst $clock_slew_pin $clock_slew_over $clock_pins]
