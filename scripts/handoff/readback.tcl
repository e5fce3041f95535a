# Each view is read into OpenSTA as a user would read it. Only what is
# printed after the mark is judged, so the kit's own warnings stay out.
suppress_msg 1212

proc libraries {corner} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavour {LVT SLVT RVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $directory/asap7sc7p5t_[format $pattern $flavour $corner]
    }
  }
  read_liberty $directory/fakeram_256x64.lib
  read_liberty $directory/fakeregfile_128x64.lib
}

proc netlist {} {
  read_verilog $::env(NETLIST)
  link_design clat
}

proc mark {} {
  puts "READBACK START"
}

proc fail {text} {
  puts "READBACK FAILED: $text"
  exit 1
}

set view $::env(VIEW)
switch $::env(CHECK) {
  liberty {
    libraries $::env(CORNER)
    netlist
    set ports [llength [get_ports *]]
    mark
    read_liberty $view
    set cell [get_lib_cells -quiet */clat]
    if {$cell eq ""} {
      fail "$view holds no cell clat"
    }
    set bits 0
    foreach pin [get_lib_pins */clat/*] {
      incr bits [expr {![$pin is_bus]}]
    }
    puts "liberty: cell clat with $bits pins, the netlist $ports ports"
    if {$bits != $ports} {
      fail "$view has $bits pins, the netlist $ports ports"
    }
  }
  sdc {
    libraries SS
    netlist
    mark
    read_sdc $view
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    puts "sdc: clocks $clocks, [llength [all_inputs]] inputs"
    if {[lsort $clocks] ne {clk ctl_clk}} {
      fail "$view defines clocks {$clocks}"
    }
  }
  spef {
    libraries $::env(CORNER)
    netlist
    mark
    read_spef $view

    # Only a driver with no load may go without parasitics: the clock tree's
    # dummy loads and the unread inputs.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set lines [lmap line [split [string trim $annotation] \n] {string trim $line}]
    set bare {}
    foreach name $lines {
      if {[regexp {^Found \d+ } $name]} {
        puts $name
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [$pin net]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        fail "can't read the annotation report line '$name'"
      }
      if {$net ni {"" NULL} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                         || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "")} {
        lappend bare $name
      }
    }
    if {$bare ne {}} {
      fail "[llength $bare] drivers with loads have no parasitics, for example [lindex $bare 0]"
    }
  }
  activity {
    libraries SS
    netlist
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    mark
    source $view

    # Output ports and clock sources take their activity from the netlist
    # and the clocks, and every other pin must be annotated.
    set clock_pins {}
    foreach clock [all_clocks] {
      lappend clock_pins {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    with_output_to_variable annotation { report_activity_annotation -report_unannotated }
    set lines [lmap line [split [string trim $annotation] \n] {string trim $line}]
    set start [lsearch -exact $lines "Unannotated pins:"]
    puts [join [lrange $lines 0 [expr {$start < 0 ? "end" : $start - 1}]] \n]
    set bare {}
    if {$start >= 0} {
      foreach name [lrange $lines [expr {$start + 1}] end] {
        if {$name ni $outputs && $name ni $clock_pins} {
          lappend bare $name
        }
      }
    }
    if {$bare ne {}} {
      fail "[llength $bare] pins have no activity, for example [lindex $bare 0]"
    }
    set total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
    set expected [expr {$::env(POWER_MW) - $::env(MACRO_SWITCHING_MW)}]
    puts [format "activity: total power %.3f mW at SS, sign-off %.3f mW less %.3f mW of macro output switching" \
      $total $::env(POWER_MW) $::env(MACRO_SWITCHING_MW)]
    if {abs($total - $expected) > 0.02 * $expected} {
      fail "the power with this activity differs from the sign-off's by more than 2%"
    }
  }
  default {
    fail "unknown check $::env(CHECK)"
  }
}
puts "READBACK PASSED"
