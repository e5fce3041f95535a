source [file join [file dirname [info script]] load.tcl]

# The constraints of mode func as written for hand-off, less set_driving_cell,
# because the model would count the clock port's driving cell into every arc.
read_sdc $::env(SDC)

set lib $::env(LIB)
write_timing_model -library_name clat_$corner -cell_name clat $lib

# The model writes the supplies as plain inputs, which disagree with the
# power pins of the abstract, so they become pg_pins of the corner's voltage.
set file [open $lib]
set text [read $file]
close $file
set edits [regsub {comment\s*:\s*"";} $text \
  "comment : \"written by scripts/handoff/model.tcl (write_timing_model), mode func, corner $corner\";" text]
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "$lib has no nom_voltage"
}
incr edits [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text \
  "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text]
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
}
if {$edits != 4} {
  error "$lib: $edits of the 4 edits to its comment and supply pins were made"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

# clock insertion
# Arrivals are of the active edge at every register and macro clock pin,
# from an ideal edge at the port and without the derates, so that the chip's
# tree can be balanced against them.
unset_timing_derate
set report [open $::env(INSERTION) w]
foreach clock {clk ctl_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {$late eq {}} {
    error "insertion: $clock reaches no register"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f" $clock $corner [llength $late] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
close $report
