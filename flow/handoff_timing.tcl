# Ainslie-L2 hand-off timing of one mode and corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report $::env(HANDOFF_REPORT)
set def_file $::env(FINAL_DEF)
set spef_file $::env(FINAL_SPEF)
set start [clock seconds]

proc progress {text} {
  puts "handoff timing $::mode $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

proc heading {text} {
  set handle [open $::report a]
  puts $handle "== $text"
  close $handle
}

# Refuse missing inputs
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) [list $def_file $spef_file constraints/$mode.sdc]] {
  if {![file readable $file]} {
    error "handoff timing: cannot read $file"
  }
}

# Read the kit, the macros and the final layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $def_file
progress "read the layout"

# Read the parasitics before the constraints, whose port delays count from the mean clock arrival
read_spef $spef_file
progress "read the parasitics"

# Hold the scan cells' enable pins in place of test_se, wherever holding test_se also holds a clock gate's enable.
# OpenSTA passes no rising edge through the kit's ICG with ENA held at 1, so in capture the registers of the
# four scan groups would launch and capture nothing. The swap is made where the constraints hold test_se,
# ahead of their port delays, so these count from the mean arrival over every register, as in the sign-off.
set gate_enables {}
foreach pin [get_pins -quiet -hierarchical */ENA] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_enables $pin
  }
}
set scan_enables_held 0
set test_se_data_pins [dict create]
rename ::set_case_analysis ::handoff_case_analysis
proc ::set_case_analysis {value objects} {
  set port [get_ports -quiet test_se]
  if {[llength $objects] != 1 || [lindex $objects 0] ne $port} {
    return [::handoff_case_analysis $value $objects]
  }
  set free [lmap pin $::gate_enables { expr {[sta::pin_sim_logic_value $pin] ni {0 1}} }]
  ::handoff_case_analysis $value $objects
  set held [lmap pin $::gate_enables { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }]
  if {1 ni [lmap was $free now $held { expr {$was && $now} }]} {
    return
  }

  # Collect the register inputs that test_se holds. The scan enable pins are held alone, so the scan cells see the
  # same constants as in the sign-off, which holds the port. The data pins of registers that test_se clears, such as
  # the shift phase counter, stay free, because the tester may raise test_se right after the capture edge and
  # these registers take it at that edge.
  set values {}
  set data_values {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/SE]
    if {[llength $pin] && [llength [get_pins -quiet $name/SI]] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      dict set values $pin [sta::pin_sim_logic_value $pin]
    }
    set pin [get_pins -quiet $name/D]
    if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      dict set data_values $pin [sta::pin_sim_logic_value $pin]
    }
  }
  unset_case_analysis $objects
  set pins {0 {} 1 {}}
  dict for {pin level} $values {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      dict lappend pins $level $pin
    }
  }
  dict for {level list} $pins {
    if {[llength $list]} {
      ::handoff_case_analysis $level $list
      incr ::scan_enables_held [llength $list]
    }
  }
  dict for {pin level} $data_values {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      dict set ::test_se_data_pins $pin $level
    }
  }
  foreach pin $::gate_enables {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      error "handoff timing: [get_full_name $pin] stays held with the scan enable pins held in place of test_se"
    }
  }
  puts "handoff timing: test_se held on $::scan_enables_held scan enable pins, not at the port, so the clock gates pass test_clk"
  puts "handoff timing: test_se timed into [dict size $::test_se_data_pins] register data pins that it clears:\
    [join [lmap pin [dict keys $::test_se_data_pins] { get_full_name $pin }] {, }]"
}

# Read the mode's constraints on the built tree; any warning stops the run
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc constraints/$mode.sdc} message]
set sdc_log [utl::redirectStringEnd]
rename ::set_case_analysis {}
rename ::handoff_case_analysis ::set_case_analysis
puts $sdc_log
if {$failed} {
  error "handoff timing: constraints/$mode.sdc stopped: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_log line]} {
  error "handoff timing: constraints/$mode.sdc warned: $line"
}
progress "read constraints/$mode.sdc"

# Read the parasitics again, as the sign-off does, because the nets that the port budgets timed keep their
# reduced models, which the constraints' output loads would otherwise not reach
read_spef $spef_file
progress "read the parasitics again"

# Refuse an ideal clock
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "handoff timing: clock [get_name $clock] is not propagated in mode $mode"
  }
}

# Refuse a driver without parasitics unless its net has no load
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set open_drivers {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "handoff timing: driver $name has loads but no parasitics"
  }
  lappend open_drivers $name
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "handoff timing: some drivers are only partly annotated:\n$annotation"
}

# Count the register clock pins that get no clock and the endpoints without a check
utl::redirectStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints
set gaps [utl::redirectStringEnd]
set unclocked 0
set unconstrained 0
set counted [expr {[regexp {There (?:is|are) (\d+) unclocked register} $gaps -> unclocked]
  + [regexp {There (?:is|are) (\d+) unconstrained endpoint} $gaps -> unconstrained]}]
if {!$counted && [string trim $gaps] ne ""} {
  error "handoff timing: check_setup printed what this script cannot count:\n$gaps"
}
progress "$unclocked register clock pins without a clock, $unconstrained unconstrained endpoints"

# Write the constraints as the timer holds them, and take the derates for the header
write_sdc -no_timestamp -digits 4 $report.sdc
set handle [open $report.sdc]
set body [read $handle]
close $handle
file delete $report.sdc
set derates [regexp -all -inline -line {^set_timing_derate .*$} $body]
if {![llength $derates]} {
  error "handoff timing: constraints/$mode.sdc sets no timing derate"
}

# Write the stand-alone constraints from the timed session
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  set sdc_out $::env(HANDOFF_SDC)
  set handle [open $sdc_out w]
  puts $handle "# Ainslie-L2 $mode mode constraints"
  puts $handle "#"
  puts $handle "# Written by flow/handoff_timing.tcl (write_sdc) in the $mode session at corner $corner, from"
  puts $handle "# constraints/$mode.sdc on the final layout $def_file"
  puts $handle "# with the sign-off's parasitics $spef_file and propagated clocks."
  if {$scan_enables_held} {
    puts $handle "# The constraints hold test_se, which would also hold the enables of the group clock gates. Here the"
    puts $handle "# $scan_enables_held scan enable pins that test_se drives are held instead, and test_se is left free, because"
    puts $handle "# OpenSTA passes no rising edge through the kit's ICG with its enable held, which would leave every"
    puts $handle "# register of the four scan groups untimed. test_se is timed with its port delays into the group"
    puts $handle "# clock gate enables, every other pin that it reaches and the data pins of the registers that it clears:"
    foreach pin [dict keys $test_se_data_pins] {
      puts $handle "#   [get_full_name $pin]"
    }
  }
  puts $handle "# Port delays count from the register named by -reference_pin, the one nearest the mean clock arrival"
  puts $handle "# at $corner. Times are in ps and capacitances in fF, the units of the kit's Liberty."
  puts -nonewline $handle $body
  close $handle
  progress "wrote $sdc_out"
}

# Measure the worst slacks for the summary
utl::redirectStringBegin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
set worst [utl::redirectStringEnd]
if {![regexp {worst slack max (\S+)} $worst -> setup_slack] || ![regexp {worst slack min (\S+)} $worst -> hold_slack]
    || ![regexp {tns max (\S+)} $worst -> setup_tns] || ![regexp {tns min (\S+)} $worst -> hold_tns]} {
  error "handoff timing: no worst slack found in:\n$worst"
}
progress "timed the layout"

# Time test_se into every endpoint that it reaches with the scan enable pins held: the shift phase counter, the group
# clock gate enables and the macros' enables
set test_se_ends [dict create]
if {$scan_enables_held} {
  set enable [get_ports test_se]
  foreach side {max min} {
    set worst_end($side) {}
    set ends [find_timing_paths -from $enable -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] >= 10000} {
      error "handoff timing: test_se reaches more endpoints than the search returns"
    }
    set end_slack($side) [dict create]
    foreach path $ends {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      dict set test_se_ends $name [get_property $path endpoint]
      if {![llength $worst_end($side)] || $slack < [lindex $worst_end($side) 0]} {
        set worst_end($side) [list $slack $name]
      }
      if {![dict exists $end_slack($side) $name] || $slack < [dict get $end_slack($side) $name]} {
        dict set end_slack($side) $name $slack
      }
    }
  }
  foreach pin [concat [dict keys $test_se_data_pins] $gate_enables] {
    foreach side {max min} {
      if {![dict exists $end_slack($side) [get_full_name $pin]]} {
        error "handoff timing: no [dict get {max setup min hold} $side] path from test_se to [get_full_name $pin]"
      }
    }
  }
  set test_se_summary [format "test_se_paths: mode %s corner %s setup_ps %.3f hold_ps %.3f endpoints %d" $mode $corner \
    [lindex $worst_end(max) 0] [lindex $worst_end(min) 0] [dict size $test_se_ends]]
  foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    if {[lindex $worst_end($side) 0] < 0} {
      puts [format "handoff timing %s %s: MISS test_se to %s, %s slack %.3f ps" $mode $corner [lindex $worst_end($side) 1] \
        $name [lindex $worst_end($side) 0]]
    }
  }
  progress "timed test_se into [dict size $test_se_ends] endpoints"
} else {
  set test_se_summary "test_se_paths: mode $mode corner $corner none, test_se is held at the port"
}

# Write the header
set handle [open $report w]
puts $handle "Ainslie-L2 timing, mode $mode, corner $corner"
puts $handle ""
puts $handle "Written by flow/handoff_timing.tcl in one session for this mode and corner."
puts $handle "Layout: $def_file"
puts $handle "Parasitics: $spef_file, the sign-off's own extraction of the final layout with the kit's one set"
puts $handle "  of RC rules (rcx_patterns.rules), which the sign-off reads at every corner. It is read before the"
puts $handle "  constraints and again after them, as in the sign-off."
puts $handle "Constraints: constraints/$mode.sdc, with port delays from the mean clock arrival at this corner and"
puts $handle "  every clock propagated. Its derates, as the timer holds them:"
foreach line $derates {
  puts $handle "  $line"
}
puts $handle "Liberty:"
foreach lib $::env(HANDOFF_LIBS) {
  puts $handle "  [file tail $lib]"
}
puts $handle "Drivers without parasitics, each without a load: [llength $open_drivers]"
if {$scan_enables_held} {
  puts $handle "Scan enable pins held at their value in this mode in place of test_se: $scan_enables_held. Held at the"
  puts $handle "  port, test_se would also hold the group clock gates' enables, and OpenSTA passes no rising edge"
  puts $handle "  through the kit's ICG with its enable held. test_se is left free with its port delays, so its paths"
  puts $handle "  to the gates' enables, to the other pins that it reaches and to the data pins of the registers that it"
  puts $handle "  clears are timed. These data pins are:"
  foreach pin [dict keys $test_se_data_pins] {
    puts $handle "    [get_full_name $pin]"
  }
  puts $handle "  The test_se_paths line gives the worst slack of these paths, which must not be negative."
  puts $handle "The sign-off holds test_se at the port and times none of these paths. The signoff_equivalent line,"
  puts $handle "  at the end, gives this session's worst slack with those data pins held as well, which the hand-off"
  puts $handle "  compares with the sign-off's figures. The summary line and every other section have them free."
}
puts $handle "Register clock pins without a clock: $unclocked. Endpoints without a check: $unconstrained."
if {$unclocked || $unconstrained} {
  puts $handle "  These are not timed here, and the list ends the report. The hand-off fails on any."
}
puts $handle "Times in ps, capacitances in fF."
puts $handle ""
puts $handle "summary: mode $mode corner $corner setup_ps $setup_slack hold_ps $hold_slack setup_tns_ps $setup_tns hold_tns_ps $hold_tns unclocked $unclocked unconstrained $unconstrained"
puts $handle $test_se_summary
if {$scan_enables_held} {
  puts $handle "  setup: test_se -> [lindex $worst_end(max) 1]"
  puts $handle "  hold: test_se -> [lindex $worst_end(min) 1]"
}
close $handle

# Report the paths from test_se
heading "Worst paths from test_se to the shift phase counter, the group clock gate enables and the other pins it reaches"
if {$scan_enables_held} {
  set handle [open $report a]
  puts $handle [format "%-72s %10s %10s" "Endpoint of test_se" "setup" "hold"]
  foreach name [lsort [dict keys $test_se_ends]] {
    set slacks [lmap side {max min} {
      expr {[dict exists $end_slack($side) $name] ? [format %.1f [dict get $end_slack($side) $name]] : "-"}
    }]
    puts $handle [format "%-72s %10s %10s" $name {*}$slacks]
  }
  close $handle
  foreach side {max min} {
    report_checks -from $enable -to [dict get $test_se_ends [lindex $worst_end($side) 1]] -path_delay $side \
      -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $report
  }
} else {
  set handle [open $report a]
  puts $handle "test_se is held at the port in mode $mode, so no path from it is timed."
  close $handle
}
progress "reported the paths from test_se"

# Report the worst setup and hold slack of the paths through the nets of a metal-only ECO, each group
# named LABEL:PATTERN in HANDOFF_NEW_PATHS
# In shift the scan enable disables every functional path, so the new paths are timed in the other modes only
if {[info exists ::env(HANDOFF_NEW_PATHS)] && $::env(HANDOFF_NEW_PATHS) ne "" && $mode eq "shift"} {
  set handle [open $report a]
  puts $handle "== Worst slack of the paths through the ECO's new nets"
  puts $handle "new paths: mode $mode not reported, since test_se at 1 disables every functional path through them"
  close $handle
} elseif {[info exists ::env(HANDOFF_NEW_PATHS)] && $::env(HANDOFF_NEW_PATHS) ne ""} {
  set handle [open $report a]
  puts $handle "== Worst slack of the paths through the ECO's new nets"
  foreach group $::env(HANDOFF_NEW_PATHS) {
    lassign [split $group :] label pattern
    set nets [get_nets -quiet $pattern]
    if {![llength $nets]} {
      error "handoff timing: no net matches $pattern for the new paths $label"
    }
    set worst {}
    foreach side {max min} {
      set slack {}
      foreach path [find_timing_paths -through $nets -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
          set path_end [get_full_name [get_property $path endpoint]]
          set path_start [get_full_name [get_property $path startpoint]]
        }
      }
      if {$slack eq ""} {
        error "handoff timing: no timed path through $pattern ($label), $side"
      }
      lappend worst [format %.1f $slack] "$path_start -> $path_end"
    }
    lassign $worst setup setup_path hold hold_path
    puts $handle "new paths: mode $mode corner $corner $label setup_ps $setup hold_ps $hold"
    puts $handle "  setup: $setup_path"
    puts $handle "  hold: $hold_path"
  }
  close $handle
  progress "timed the new paths"
}

# Report the worst slack of each group
heading "Worst slack of each path group, setup"
report_checks -path_delay max -format slack_only -digits 1 >> $report
heading "Worst slack of each path group, hold"
report_checks -path_delay min -format slack_only -digits 1 >> $report

# Report the clocks' latency and skew
heading "Clock latency"
report_clock_latency -digits 1 >> $report
progress "reported the summary"

# Report the worst setup and hold path of each clock and group
set fields {slew cap fanout input_pin}
foreach side {max min} {
  heading "Worst [dict get {max setup min hold} $side] path of each path group"
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1 >> $report
}
progress "reported the clock paths"

# Report the worst port paths in one search for each side, because a search from the inputs is slow. Inputs held by
# case analysis launch nothing and are left out, because in capture a search from test_mode, which selects and gates
# the test clock ahead of the reference pin of the port delays, never ends.
set launching {}
set held_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held_inputs [get_full_name $port]
  } else {
    lappend launching $port
  }
}
heading "Worst setup and hold path from an input port, each path group"
set handle [open $report a]
puts $handle "Inputs held by case analysis, which launch nothing: [expr {[llength $held_inputs] ? [join $held_inputs {, }] : {none}}]"
close $handle
report_checks -path_delay min_max -from $launching -format full_clock_expanded -fields $fields -digits 1 >> $report
heading "Worst setup and hold path to an output port, each path group"
report_checks -path_delay min_max -to [all_outputs] -format full_clock_expanded -fields $fields -digits 1 >> $report
progress "reported the port paths"

# Report slew, capacitance and fanout
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -digits 1
set limits [utl::redirectStringEnd]
set handle [open $report a]
puts $handle "== Worst slew, capacitance and fanout"
puts -nonewline $handle $limits
foreach {kind words} {"max slew" slew "max capacitance" capacitance "max fanout" fanout} {
  if {[string first $kind $limits] < 0} {
    puts $handle "No $words limit is set on any pin, by Liberty or by the constraints."
  }
}
close $handle
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set violations [utl::redirectStringEnd]
set handle [open $report a]
puts $handle "== Slew, capacitance and fanout violations"
puts $handle [expr {[string trim $violations] eq "" ? "None." : $violations}]
puts $handle "== Drivers without parasitics"
foreach name $open_drivers {
  puts $handle "  $name"
}
puts $handle "== Register clock pins without a clock, and endpoints without a check"
puts -nonewline $handle $gaps
close $handle

# Time the layout once more with the data pins that test_se clears held as well, which is what the sign-off times,
# since it holds the port. This comes last, so every section above has them free.
set held_setup $setup_slack
set held_hold $hold_slack
if {[dict size $test_se_data_pins]} {
  set levels {0 {} 1 {}}
  dict for {pin level} $test_se_data_pins {
    dict lappend levels $level $pin
  }
  dict for {level list} $levels {
    if {[llength $list]} {
      set_case_analysis $level $list
    }
  }
  utl::redirectStringBegin
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set worst [utl::redirectStringEnd]
  if {![regexp {worst slack max (\S+)} $worst -> held_setup] || ![regexp {worst slack min (\S+)} $worst -> held_hold]} {
    error "handoff timing: no worst slack found in:\n$worst"
  }
  progress "timed with the data pins that test_se clears held: setup $held_setup ps, hold $held_hold ps"
}
set handle [open $report a]
puts $handle "== Worst slack with the data pins that test_se clears held, as the sign-off times it"
puts $handle "signoff_equivalent: mode $mode corner $corner setup_ps $held_setup hold_ps $held_hold data_pins_held [dict size $test_se_data_pins]"
puts $handle "== End"
close $handle
progress "done: setup $setup_slack ps, hold $hold_slack ps"
