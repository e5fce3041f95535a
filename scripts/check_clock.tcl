# limits in ps, each overridden by its environment variable
set limits [dict create insertion 400 skew 100 macro_lead 110 macro_tolerance 30]
set limit_variables [dict create insertion CLOCK_MAX_INSERTION_PS skew CLOCK_MAX_SKEW_PS \
  macro_lead CLOCK_MACRO_LEAD_PS macro_tolerance CLOCK_MACRO_TOLERANCE_PS]

set interfaces {lan wan ctl}
set results {}

proc record {name passed text} {
  lappend ::results $passed
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc stop {text} {
  puts "FAIL  $text"
  puts "CLOCK CHECK FAILED"
  exit 2
}

proc statistics {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

dict for {name variable} $limit_variables {
  if {[info exists ::env($variable)]} {
    if {![string is double -strict $::env($variable)]} {
      stop "inputs: $variable = '$::env($variable)' is not a number"
    }
    dict set limits $name $::env($variable)
  }
}

# inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  stop "inputs: ODB must name a database"
}
if {![info exists ::env(CLAT_MODE)]} {
  set ::env(CLAT_MODE) func
}

# libraries
if {[info exists ::env(LIBS)]} {
  set libraries $::env(LIBS)
} else {
  set libraries {}
  foreach flavour {LVT SLVT RVT} {
    foreach name {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $name $flavour]
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
}
if {$libraries eq {}} {
  stop "inputs: LIBS names no library"
}
# The kit's libraries put timing groups on output pins, which the reader
# reports once for every such cell.
suppress_message STA 1212
foreach library $libraries {
  if {![file isfile $library] || [catch {read_liberty $library} message]} {
    stop "inputs: $library can't be read"
  }
}

# database
if {[catch {read_db $::env(ODB)} message]} {
  stop "inputs: $::env(ODB) can't be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "inputs: $::env(ODB) holds no block"
}
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    dict set unmodelled $name 1
  }
}
if {[dict size $unmodelled] > 0} {
  stop "inputs: [dict size $unmodelled] masters have no Liberty, for example [lindex [dict keys $unmodelled] 0]"
}

# constraints and parasitics
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/clat.sdc"}]
if {[catch {read_sdc $constraints} message]} {
  stop "constraints: $constraints can't be read ($message)"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
    stop "parasitics: $::env(SPEF) can't be read"
  }
  set parasitics "read from $::env(SPEF)"

  # A SPEF of another netlist is read with warnings only, so every driver in
  # the clock network must have its parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      stop "parasitics: can't read the annotation report line '$line'"
    }
    # the tree's dummy loads have no output net
    if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
      lappend bare [string trim $line]
    }
  }
  if {$bare ne {}} {
    stop "parasitics: [llength $bare] clock drivers have no parasitics in $::env(SPEF), for example [lindex $bare 0]"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks eq {}} {
  stop "clocks: the constraints define no clock"
}

# port registers
# Clock and reset pins are left out, because the clock reaches every register
# and the resets are asynchronous with no port budget.
set source_ports {}
foreach clock $clocks {
  lappend source_ports {*}[lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
}
set port_registers {}
foreach interface $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet ${interface}_*] {
    set name [get_full_name $port]
    if {$name in $source_ports || [string match *rst_n $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  if {$inputs ne {}} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {$outputs ne {}} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  dict set port_registers $interface {}
  foreach cell $cells {
    dict set port_registers $interface [get_full_name $cell] 1
  }
}

# clock arrivals
# Macros are clocked ahead of the registers by a set lead, so they are judged
# against it and left out of the registers' insertion and skew.
set rows {}
set macro_arrivals {}
set extremes {}
set found {}
foreach interface $interfaces {
  dict set found $interface 0
}
foreach clock $clocks {
  set object [get_clocks $clock]
  set edges [lmap time [$object waveform] {expr {$time / [sta::unit_scale time]}}]
  set arrivals {}
  foreach {edge offset} [list rise [lindex $edges 0] fall [lindex $edges 1]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        stop "arrivals: $clock does not reach [get_full_name $pin]"
      }
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set macro_arrivals $clock [get_full_name $cell] [expr {$arrival - $offset}]
      } else {
        dict set arrivals [get_full_name $cell] [expr {$arrival - $offset}]
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    stop "arrivals: $clock reaches no register"
  }
  lappend rows [list $clock all {*}[statistics [dict values $arrivals]]]
  if {[dict exists $macro_arrivals $clock]} {
    lappend rows [list $clock macros {*}[statistics [dict values [dict get $macro_arrivals $clock]]]]
  }
  set order [lsort -real -stride 2 -index 1 $arrivals]
  dict set extremes $clock [list [lindex $order 0] [lindex $order end-1]]
  foreach interface $interfaces {
    set values {}
    dict for {register arrival} $arrivals {
      if {[dict exists $port_registers $interface $register]} {
        lappend values $arrival
      }
    }
    if {$values ne {}} {
      lappend rows [list $clock $interface {*}[statistics $values]]
      dict incr found $interface [llength $values]
    }
  }
}

# report
puts [format "%-8s %-9s %9s %9s %9s %9s %9s" clock registers count "min ps" "mean ps" "max ps" "skew ps"]
foreach row $rows {
  lassign $row clock group count low mean high skew
  puts [format "%-8s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high $skew]
}

foreach row $rows {
  lassign $row clock group count low mean high skew
  if {$group ne "all"} {
    continue
  }
  lassign [dict get $extremes $clock] earliest latest
  record "insertion $clock" [expr {$high <= [dict get $limits insertion]}] \
    [format "%.1f ps at the latest of %d registers (%s), at most %s ps" $high $count $latest [dict get $limits insertion]]
  record "skew $clock" [expr {$skew <= [dict get $limits skew]}] \
    [format "%.1f ps from the earliest register (%s) to the latest, at most %s ps" $skew $earliest [dict get $limits skew]]
}
dict for {clock macros} $macro_arrivals {
  set mean [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $rows $clock] all] 4]
  set target [expr {$mean - [dict get $limits macro_lead]}]
  set tolerance [dict get $limits macro_tolerance]
  dict for {macro arrival} $macros {
    record "macro lead $macro" [expr {abs($arrival - $target) <= $tolerance}] \
      [format "%.1f ps, %.1f ps ahead of the register mean of %s, target %s +/- %s ps" \
        $arrival [expr {$mean - $arrival}] $clock [dict get $limits macro_lead] $tolerance]
  }
}
dict for {interface count} $found {
  if {$count == 0} {
    record "ports $interface" 0 "no register is found on a path from or to the ${interface}_ ports"
  }
}
puts "note  arrivals: latest arrival of the active edge, with the constraints' derates, parasitics $parasitics"
puts "note  port registers: their spread about the mean is judged by sign-off's clock check and is shown here only"

if {[lsearch $results 0] < 0} {
  puts "CLOCK CHECK PASSED"
  exit 0
}
puts "CLOCK CHECK FAILED: [llength [lsearch -all $results 0]] of [llength $results] checks"
exit 1
