# Ainslie-L2 stand-alone SDC check

set sdc_file $::env(CHECK_SDC)

proc fail {text} {
  puts "FAIL handoff_sdc: [file tail $::sdc_file]: $text"
  exit 1
}

# Commands of the SDC standard, and the Tcl that it allows
set sdc_commands {
  current_design current_instance sdc_version set_hierarchy_separator set_units set list expr
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
  set_max_time_borrow set_min_delay set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_area set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_max_dynamic_power set_max_leakage_power
}
set object_commands {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_libs
  get_nets get_pins get_ports list expr
}

if {![file readable $sdc_file]} {
  fail "cannot read the file"
}
puts "handoff_sdc: checking $sdc_file"

# Split the text into commands and refuse any outside the standard, source and proc among them
set handle [open $sdc_file]
set text [read $handle]
close $handle
set command ""
set first_line 0
set line_number 0
set commands 0
foreach line [split $text "\n"] {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
  }
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  incr commands
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name ni $sdc_commands} {
    fail "line $first_line: $name is not an SDC command"
  }
  foreach {match nested} [regexp -all -inline {\[\s*([A-Za-z_][A-Za-z_0-9:]*)} $command] {
    if {$nested ni $object_commands} {
      fail "line $first_line: $nested inside brackets is not an SDC object command"
    }
  }
  set command ""
}
if {$command ne ""} {
  fail "line $first_line: the last command is not complete"
}
if {$commands == 0} {
  fail "no command found"
}
puts "handoff_sdc: $commands commands, each of the SDC standard"

# Read the final layout in a fresh session, without the port budget procedures
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "the session knows the port budget procedures before the SDC is read"
}

# Read the SDC alone; any error or warning fails
utl::redirectStringBegin
set failed [catch {read_sdc $sdc_file} message]
set log [utl::redirectStringEnd]
puts $log
if {$failed} {
  fail "read_sdc stopped: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $log line]} {
  fail "read_sdc warned: $line"
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "reading the SDC brought in the port budget procedures"
}
if {[llength [all_clocks]] == 0} {
  fail "the SDC creates no clock"
}
puts "handoff_sdc: [file tail $sdc_file] reads alone, with [llength [all_clocks]] clocks"

# Read the parasitics when the SDC is to be timed against the session that wrote it
set expected ""
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set handle [open $::env(CHECK_REPORT)]
  set written [read $handle]
  close $handle
  if {![regexp -line {^summary: .* setup_ps (\S+) hold_ps (\S+)} $written -> setup_expected hold_expected]} {
    fail "no summary line in $::env(CHECK_REPORT)"
  }
  set expected [file tail $::env(CHECK_REPORT)]
  read_spef $::env(FINAL_SPEF)
}

# Refuse a register clock pin without a clock and an endpoint without a check
utl::redirectStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints
set gaps [utl::redirectStringEnd]
set unclocked 0
set unconstrained 0
set counted [expr {[regexp {There (?:is|are) (\d+) unclocked register} $gaps -> unclocked]
  + [regexp {There (?:is|are) (\d+) unconstrained endpoint} $gaps -> unconstrained]}]
if {!$counted && [string trim $gaps] ne ""} {
  fail "check_setup printed what this check cannot count: [string range $gaps 0 300]"
}
if {$unclocked || $unconstrained} {
  set names [lrange [regexp -all -inline -line {^\s+\S+$} $gaps] 0 2]
  fail "endpoints without a check: $unconstrained, register clock pins without a clock: $unclocked\
    (such as [join [lmap name $names { string trim $name }] {, }])"
}
puts "handoff_sdc: every endpoint checked and every register clock pin clocked"

# Time it on the parasitics and compare with the session that wrote it
if {$expected ne ""} {
  utl::redirectStringBegin
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set worst [utl::redirectStringEnd]
  if {![regexp {worst slack max (\S+)} $worst -> setup_slack] || ![regexp {worst slack min (\S+)} $worst -> hold_slack]} {
    fail "no worst slack found in: $worst"
  }
  if {abs($setup_slack - $setup_expected) > 0.15 || abs($hold_slack - $hold_expected) > 0.15} {
    fail "setup $setup_slack and hold $hold_slack ps alone, against $setup_expected and $hold_expected ps in $expected"
  }
  puts "handoff_sdc: setup $setup_slack and hold $hold_slack ps, as in $expected"

  # Time test_se as the session did: into every pin that it reaches where the mode frees it, and into none where the
  # mode holds it
  set enable [get_ports test_se]
  if {[regexp -line {^test_se_paths: .* setup_ps (\S+) hold_ps (\S+) endpoints (\d+)$} $written -> \
      setup_expected hold_expected count_expected]} {
    set ends {}
    foreach side {max min} {
      set test_se_worst($side) ""
      foreach path [find_timing_paths -from $enable -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        lappend ends [get_full_name [get_property $path endpoint]]
        if {$test_se_worst($side) eq "" || $slack < $test_se_worst($side)} {
          set test_se_worst($side) $slack
        }
      }
      if {$test_se_worst($side) eq ""} {
        fail "times no [dict get {max setup min hold} $side] path from test_se, which $expected times"
      }
    }
    set count [llength [lsort -unique $ends]]
    if {abs($test_se_worst(max) - $setup_expected) > 0.15 || abs($test_se_worst(min) - $hold_expected) > 0.15
        || $count != $count_expected} {
      fail [format "test_se: setup %.3f and hold %.3f ps into %d endpoints alone, against %s and %s ps into %d in %s" \
        $test_se_worst(max) $test_se_worst(min) $count $setup_expected $hold_expected $count_expected $expected]
    }
    puts [format "handoff_sdc: test_se setup %.3f and hold %.3f ps into %d endpoints, as in %s" $test_se_worst(max) \
      $test_se_worst(min) $count $expected]
  } elseif {[regexp -line {^test_se_paths: .* none, test_se is held at the port$} $written]} {
    if {[llength [find_timing_paths -from $enable -path_delay min_max]]} {
      fail "times a path from test_se, which $expected holds at the port"
    }
    puts "handoff_sdc: test_se held at the port, as in $expected"
  } else {
    fail "no test_se_paths line in $::env(CHECK_REPORT)"
  }
}
puts "PASS handoff_sdc: [file tail $sdc_file]"
