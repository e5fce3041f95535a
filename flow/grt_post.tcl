# second repair round
# The stage's repair works on estimates for the nets that it changes, and the
# incremental route after it moves them again: in run R3 the stage repaired
# setup to its 30 ps margin, and read -13.2 ps once the hold buffers were
# routed. One more round on the routed estimates closes what that left.
puts "after the stage's repair:"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts "after the second repair round:"
# timing after the stage's repair, which the skipped metrics would not show
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
