# timing after the stage's repair, which the skipped metrics would not show
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
