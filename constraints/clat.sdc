# Sign-off names each mode in CLAT_MODE and also sets SIGNOFF_MODE, which
# must agree, so that a lost variable can't time func three times. The flow
# sets mode flow, which is func with the test pins left free, so that repair
# also sees the scan and BIST paths.
set mode func
if {[info exists ::env(CLAT_MODE)]} {
  set mode $::env(CLAT_MODE)
}
if {$mode ni {func shift bist flow}} {
  error "clat.sdc: unknown mode '$mode', expected func, shift, bist or flow"
}
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $mode} {
  error "clat.sdc: CLAT_MODE '$mode' differs from the sign-off mode '$::env(SIGNOFF_MODE)'"
}

# clocks
set clk_period 1000
set ctl_period 2000
if {$mode eq "shift"} {
  set clk_period 10000
  set ctl_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]

# ctl_clk is clk divided by two in the chip's clock generator, with rising
# edges on every other clk edge at the boundary, so the two are timed
# together and paths between them get one core cycle.
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow's repair keeps 20 ps more hold margin on paths between the two
# clocks. The two trees share no buffer, so no pessimism is removed and every
# error in the estimate of either tree counts in full: on trial T15's
# database the control-to-core copies read +3.3 ps at the fast corner at the
# end of the global-route stage and -12.2 ps in sign-off, and run R3 missed
# by 11.7 ps on the same copies. Sign-off times them with the common 8 ps,
# and so does the ECO after routing, which reads extracted parasitics and
# sets clat_extracted.
if {$mode eq "flow" && !([info exists ::clat_extracted] && $::clat_extracted)} {
  set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks ctl_clk]
  set_clock_uncertainty -hold 28 -from [get_clocks ctl_clk] -to [get_clocks clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test configuration
if {$mode eq "flow"} {
  # test_mode, scan_en and bist_start are left free for the flow's repair.
  # scan_en is held low in func and bist and changes only under the 10 ns
  # shift clock, so its paths get the shift period here instead of the core
  # cycle, and repair does not spend cells on an at-speed scan enable.
  set_multicycle_path 10 -setup -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 9 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 5 -setup -end -from [get_ports scan_en] -to [get_clocks ctl_clk]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks ctl_clk]
} elseif {$mode eq "shift"} {
  # the tester holds test_mode high for the whole scan load and unload
  set_case_analysis 1 [get_ports test_mode]
  # scan_en stays free, so that shift, capture and the scan-enable tree
  # itself are all timed at the shift clock
} else {
  # test_mode is tied low by the chip outside scan
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "bist"} {
  # the chip's test controller holds bist_start high while the march test runs
  set_case_analysis 1 [get_ports bist_start]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which
# these procedures find once the tree is built (plain -clock before it).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# lan streams
set lan_inputs [get_ports {lan_in_tdata* lan_in_tkeep* lan_in_tlast lan_in_tvalid lan_out_tready}]
set lan_outputs [get_ports {lan_in_tready lan_out_tdata* lan_out_tkeep* lan_out_tlast lan_out_tvalid}]
set_input_delay {*}$core_clock -max 400 $lan_inputs
set_input_delay {*}$core_clock -min 0 $lan_inputs
set_output_delay {*}$core_clock -max 400 $lan_outputs
set_output_delay {*}$core_clock -min 0 $lan_outputs

# wan streams
set wan_inputs [get_ports {wan_in_tdata* wan_in_tkeep* wan_in_tlast wan_in_tvalid wan_out_tready}]
set wan_outputs [get_ports {wan_in_tready wan_out_tdata* wan_out_tkeep* wan_out_tlast wan_out_tvalid}]
set_input_delay {*}$core_clock -max 450 $wan_inputs
set_input_delay {*}$core_clock -min 0 $wan_inputs
set_output_delay {*}$core_clock -max 450 $wan_outputs
set_output_delay {*}$core_clock -min 0 $wan_outputs

# axi4-lite
set control_inputs [get_ports {ctl_awaddr* ctl_awvalid ctl_wdata* ctl_wstrb* ctl_wvalid ctl_bready ctl_araddr* ctl_arvalid ctl_rready}]
set control_outputs [get_ports {ctl_awready ctl_wready ctl_bresp* ctl_bvalid ctl_arready ctl_rdata* ctl_rresp* ctl_rvalid ctl_irq}]
set_input_delay {*}$control_clock -max 1000 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 1000 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs

# Test pins get 40% of their clock's period (4 ns in shift, 400 ps at speed),
# which leaves the rest of the cycle for the route from the east edge to a
# chain end or the BIST controller. The scan flops' SI arcs are timed whatever
# scan_en holds, so the scan pins must also meet this at speed.
set test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] bist_start}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_done bist_fail}]
set test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# chain 7 shifts on ctl_clk
set control_test_budget [expr {0.4 * $ctl_period}]
set_input_delay {*}$control_clock -max $control_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control_clock -max $control_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n is asynchronous to clk. It reaches only the first stage of its
# two-flop synchronizer, or under test_mode every flop that the core reset
# clears. One clk period bounds the route, so the internal reset follows the
# pin within the two to three cycles that the interface states.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# a synchronizer input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]

# ctl_rst_n is asynchronous to ctl_clk. It reaches only its own synchronizer,
# or under test_mode every flop that the control reset clears. One ctl_clk
# period bounds it for the same reason as rst_n.
set_max_delay -ignore_clock_latency $ctl_period -from [get_ports ctl_rst_n]
# a synchronizer input has no hold relation to the clock
set_false_path -hold -from [get_ports ctl_rst_n]
