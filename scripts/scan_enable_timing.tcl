# Scan enable timing from test_se

set path_limit 1000000
set failures 0
set start [clock seconds]

proc fail {text} {
  global failures
  puts "FAIL scan_enable: $text"
  incr failures
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL scan_enable: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting SCAN_ENABLE_CORNER]

proc progress {text} {
  puts "scan_enable: $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

# Run a command, print its messages and stop on any warning or error, such as a net of the parasitics
# that the layout does not have
proc quiet {label command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    puts "FAIL scan_enable: $label stopped: $message"
    exit 1
  }
  if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $text line]} {
    puts "FAIL scan_enable: $label warned: $line"
    exit 1
  }
}

# Worst path end of every endpoint reached from test_se: a dict of endpoint name to slack in ps
proc worst_from_enable {args} {
  set found [dict create]
  set ends [find_timing_paths {*}$args -group_path_count $::path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $::path_limit} {
    puts "FAIL scan_enable: $::path_limit path ends reached, more endpoints than the search returns"
    exit 1
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      continue
    }
    dict set ::endpoint_object $name $pin
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# refuse missing inputs
set report_dir [setting SCAN_ENABLE_REPORT_DIR]
foreach name {SCAN_ENABLE_LEFS SCAN_ENABLE_LIBS} {
  foreach file [setting $name] {
    if {![file readable $file]} {
      puts "FAIL scan_enable: cannot read $file"
      exit 1
    }
  }
}
foreach name {SCAN_ENABLE_DEF SCAN_ENABLE_SPEF SCAN_ENABLE_SDC SCAN_ENABLE_CHAINS} {
  if {![file readable [setting $name]]} {
    puts "FAIL scan_enable: cannot read [setting $name]"
    exit 1
  }
}
file mkdir $report_dir
set report $report_dir/scan_enable.rpt
set pin_table $report_dir/scan_enable_pins.txt
file delete -force $report $pin_table

# read the views, the layout and its parasitics
foreach lef [setting SCAN_ENABLE_LEFS] {
  read_lef $lef
}
foreach lib [setting SCAN_ENABLE_LIBS] {
  read_liberty $lib
}
puts "scan_enable: $corner: Liberty [join [lmap lib [setting SCAN_ENABLE_LIBS] { file tail $lib }] {, }]"
puts "scan_enable: $corner: layout [setting SCAN_ENABLE_DEF]"
quiet "the layout" {read_def [setting SCAN_ENABLE_DEF]}
puts "scan_enable: $corner: parasitics [setting SCAN_ENABLE_SPEF]"
quiet "the parasitics" {read_spef [setting SCAN_ENABLE_SPEF]}
progress "read the layout and the parasitics"

# Refuse a driver with loads but no parasitics, which a layout and parasitics of different runs leave
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts "FAIL scan_enable: some drivers are only partly annotated:\n$annotation"
  exit 1
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts "FAIL scan_enable: unparsed line of the annotation report: $line"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "FAIL scan_enable: driver $name has loads but no parasitics; the parasitics do not belong to this layout"
    exit 1
  }
}

# Read the capture constraints on the built tree with test_se left free. Held, it would hold the group clock gates'
# enables, and OpenSTA passes no rising edge through the kit's ICG with ENA held at 1, so the port delays would count
# from the mean clock arrival over the registers outside the scan groups alone, not over every register as in the
# sign-off.
set ::clock_tree_built 1
set enable_holds 0
rename ::set_case_analysis ::scan_enable_case_analysis
proc ::set_case_analysis {value objects} {
  if {[llength $objects] == 1 && [lindex $objects 0] eq [get_ports -quiet test_se]} {
    incr ::enable_holds
    return
  }
  return [::scan_enable_case_analysis $value $objects]
}
puts "scan_enable: $corner: constraints [setting SCAN_ENABLE_SDC]"
quiet "the constraints" {read_sdc [setting SCAN_ENABLE_SDC]}
rename ::set_case_analysis {}
rename ::scan_enable_case_analysis ::set_case_analysis
set_propagated_clock [all_clocks]
progress "read the constraints, holds of test_se left out: $enable_holds"

# The tester changes test_se after a falling edge of test_clk (test guide, Capture procedure), and the
# constraints let a test port change up to 1.6 ns after the rising edge, counted from a register near the
# mean clock arrival. Both arrivals are set, so the later one bounds the latest change, and the constraints'
# minimum input delay bounds the earliest. Adding the 1.6 ns to the falling edge is not done: it would leave
# the block 0.4 ns of the 2,280 ps that the specification gives the test ports inside it.
set enable [get_ports test_se]
set test_clock [get_clocks test_clk]
set period [get_property $test_clock period]
set_input_delay -add_delay -clock test_clk -clock_fall -max 0 $enable
puts [format "scan_enable: %s: test_se free, test_clk period %.1f ps, latest change at the later of the port delay\
  and the falling edge (%.1f ps)" $corner $period [expr {$period / 2}]]

# read the chain groups
package require json
set handle [open [setting SCAN_ENABLE_CHAINS]]
set text [read $handle]
close $handle
if {[catch {json::json2dict $text} description] || ![dict exists $description chains]} {
  puts "FAIL scan_enable: [setting SCAN_ENABLE_CHAINS] is not a chain description"
  exit 1
}
set group_of [dict create]
foreach chain [dict get $description chains] {
  if {![dict exists $chain group] || ![dict exists $chain cells] || ![string is integer -strict [dict get $chain group]]} {
    puts "FAIL scan_enable: a chain of [setting SCAN_ENABLE_CHAINS] has no group or no cells: [string range $chain 0 120]"
    exit 1
  }
  foreach cell [dict get $chain cells] {
    if {![dict exists $cell name]} {
      puts "FAIL scan_enable: a cell of chain [dict get $chain index] has no name"
      exit 1
    }
    dict set group_of [dict get $cell name] [dict get $chain group]
  }
}
puts "scan_enable: $corner: [dict size $group_of] chain cells in [llength [dict get $description chains]] chains"

# find the scan enable pins: SE of every cell whose cell type also has SI, which leaves out the clock gates
set scan_types [dict create]
set enable_pins {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set type [get_property $cell ref_name]
  if {![dict exists $scan_types $type]} {
    dict set scan_types $type [llength [get_lib_pins -quiet */$type/SI]]
  }
  if {[dict get $scan_types $type]} {
    lappend enable_pins [list [get_full_name $pin] [get_full_name $cell] $pin]
  }
}
set enable_pins [lsort -index 0 $enable_pins]
set cells_found [dict create]
set kind_of [dict create]
set cell_of [dict create]
set endpoint_object [dict create]
foreach entry $enable_pins {
  lassign $entry name cell pin
  dict set cells_found $cell 1
  dict set kind_of $name enable
  dict set cell_of $name $cell
  dict set endpoint_object $name $pin
}
set missing {}
foreach cell [dict keys $group_of] {
  if {![dict exists $cells_found $cell]} {
    lappend missing $cell
  }
}
if {[llength $missing]} {
  fail "[llength $missing] chain cells have no scan enable pin in the layout, such as [lrange $missing 0 4]"
}
if {![llength $enable_pins]} {
  puts "FAIL scan_enable: no scan enable pins in the layout"
  exit 1
}

# find the shift phase counter's data pins and the group clock gates' enables
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_test_clocks?phase* $name]} {
    foreach pin [get_pins -quiet $name/D] {
      dict set kind_of [get_full_name $pin] phase
      dict set endpoint_object [get_full_name $pin] $pin
    }
  }
}
foreach pin [get_pins -quiet -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  if {[string match *u_test_clocks?u_gate_* [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
    dict set kind_of [get_full_name $pin] gate
    dict set endpoint_object [get_full_name $pin] $pin
  }
}
set expected {phase 2 gate 4}
set kind_name {enable "scan enable pins" phase "phase counter data pins" gate "clock gate enables" other "other endpoints"}
dict for {kind count} $expected {
  set found [llength [lsearch -all [dict values $kind_of] $kind]]
  if {$found != $count} {
    fail "[dict get $kind_name $kind]: $found in the layout, expected $count"
  }
}
progress "[llength $enable_pins] scan enable pins, [dict size $group_of] chain cells, [llength [lsearch -all [dict values $kind_of] phase]]\
  phase counter data pins, [llength [lsearch -all [dict values $kind_of] gate]] clock gate enables"

# Append the path to one endpoint to the report
proc write_path {heading direction delay name} {
  set handle [open $::report a]
  puts $handle "== $heading"
  close $handle
  report_checks $direction $::enable -to [dict get $::endpoint_object $name] -path_delay $delay \
    -format full_clock_expanded -digits 1 >> $::report
}

# Time the whole design before each search from test_se. On release 1.3's layout the first search from test_se,
# run without this, was still going after 25 minutes, and took seconds after it.
proc time_design {} {
  utl::redirectStringBegin
  report_worst_slack -max
  report_worst_slack -min
  utl::redirectStringEnd
  progress "timed the design"
}
time_design

# Time both changes with the constraints' uncertainty of test_clk. test_se falls before the capture
# edge, which reaches every group through the open gates. Hold is timed at the edge ahead of each change:
# the capture edge before a rise, and before a fall the last shift edge, which only group 3 takes but
# every group is held to here.
set capture [worst_from_enable -fall_from $enable -path_delay max]
progress "timed the fall of test_se to [dict size $capture] endpoints"
set rise_next [worst_from_enable -rise_from $enable -path_delay max]
progress "timed the rise of test_se to [dict size $rise_next] endpoints"
set hold [worst_from_enable -from $enable -path_delay min]
foreach name [concat [dict keys $capture] [dict keys $rise_next] [dict keys $hold]] {
  if {![dict exists $kind_of $name]} {
    dict set kind_of $name other
  }
}
progress "timed hold from test_se at [dict size $hold] endpoints"

# Judge one slack of one endpoint and keep the worst of its kind
foreach kind {enable phase gate other} {
  foreach event {capture shift hold} {
    set worst($kind,$event) {1e30 "" -}
    set misses($kind,$event) 0
  }
  set untimed($kind) {}
}
set event_text {capture "the capture edge" shift "its first shift edge" hold "hold at the edge before the change"}
proc judge {kind event name group slack} {
  if {$slack < [lindex $::worst($kind,$event) 0]} {
    set ::worst($kind,$event) [list $slack $name $group]
  }
  if {$slack < 0} {
    incr ::misses($kind,$event)
    if {$::misses($kind,$event) <= 10} {
      fail [format "%s misses %s by %.1f ps" $name [dict get $::event_text $event] [expr {-$slack}]]
    }
  }
}

# The phase counter, the gate enables and every other endpoint act at the first test_clk edge after the
# rise, so they get no group's test periods. They take test_clk itself, whose setup uncertainty stays at the
# constraints' value.
set slacks [dict create]
foreach name [lsort [dict keys $kind_of]] {
  set kind [dict get $kind_of $name]
  set timed [expr {[dict exists $capture $name] && [dict exists $hold $name]}]
  if {$kind ne "enable"} {
    set timed [expr {$timed && [dict exists $rise_next $name]}]
  }
  if {!$timed} {
    lappend untimed($kind) $name
    continue
  }
  set group -
  if {$kind eq "enable"} {
    set cell [dict get $cell_of $name]
    set group [expr {[dict exists $group_of $cell] ? [dict get $group_of $cell] : 0}]
  }
  judge $kind capture $name $group [dict get $capture $name]
  judge $kind hold $name $group [dict get $hold $name]
  if {$kind ne "enable"} {
    judge $kind shift $name $group [dict get $rise_next $name]
    dict set slacks $name [list $kind $group [dict get $capture $name] [dict get $rise_next $name] [dict get $hold $name]]
  } else {
    dict set slacks $name [list $kind $group [dict get $capture $name] - [dict get $hold $name]]
  }
}

# write the worst paths at the capture edge, at the first edge and for hold
foreach kind {enable phase gate other} {
  foreach {event direction delay} {capture -fall_from max hold -from min shift -rise_from max} {
    lassign $worst($kind,$event) value name
    if {$name eq "" || ($kind eq "enable" && $event eq "shift")} {
      continue
    }
    write_path [format "worst %s %s, slack %.1f ps at %s" [dict get $kind_name $kind] \
      [dict get {capture "capture edge path" hold "hold path" shift "first shift edge path"} $event] $value $corner] \
      $direction $delay $name
  }
}

# Time the rise again with the 480 ps setup uncertainty of the shift clocks (specification, Clocks). The
# timer takes the next rising edge for every pin. Group g shifts first on the (g+1)th edge after test_se
# rises (test guide, Shift timing), so the judgement below adds g test periods to its slack.
set shift_uncertainty_ps 480.0
set_clock_uncertainty -setup $shift_uncertainty_ps $test_clock
time_design
set shift [worst_from_enable -rise_from $enable -path_delay max]
progress "timed the rise again with the shift clocks' uncertainty"

# judge the first shift edge of every scan enable pin
set outside 0
foreach entry $enable_pins {
  lassign $entry name cell
  if {![dict exists $slacks $name]} {
    continue
  }
  if {![dict exists $shift $name]} {
    lappend untimed(enable) $name
    dict unset slacks $name
    continue
  }
  if {![dict exists $group_of $cell]} {
    incr outside
  }
  set group [lindex [dict get $slacks $name] 1]
  set value [expr {[dict get $shift $name] + $group * $period}]
  judge enable shift $name $group $value
  dict set slacks $name [lreplace [dict get $slacks $name] 3 3 $value]
}
if {$outside} {
  puts "scan_enable: $corner: $outside scan cells are in no chain of the description; their rise is judged at the first shift edge"
}
lassign $worst(enable,shift) value name group
if {$name ne ""} {
  write_path [format "worst scan enable pins first shift edge path, group %s, slack %.1f ps with %s test periods added\
    to the slack below, at %s" $group $value $group $corner] -rise_from max $name
}

# write every judged endpoint
set table [open $pin_table w]
puts $table [format "%-72s %-8s %5s %12s %12s %12s" endpoint kind group "capture ps" "shift ps" "hold ps"]
dict for {name entry} $slacks {
  lassign $entry kind group capture_slack shift_slack hold_slack
  puts $table [format "%-72s %-8s %5s %12.1f %12.1f %12.1f" $name $kind $group $capture_slack $shift_slack $hold_slack]
}
close $table

# refuse endpoints of each kind without a timed path
foreach kind {enable phase gate other} {
  foreach name [lrange $untimed($kind) 0 9] {
    fail "$name has no timed path from test_se"
  }
  set total [llength [lsearch -all [dict values $kind_of] $kind]]
  if {[llength $untimed($kind)]} {
    fail "[llength $untimed($kind)] of $total [dict get $kind_name $kind] have no timed path from test_se"
  }
}

# summarize each kind and change
set counts {}
foreach kind {enable phase gate other} {
  set timed [llength [lsearch -all [lmap entry [dict values $slacks] { lindex $entry 0 }] $kind]]
  lappend counts "$timed [dict get $kind_name $kind]"
  if {$kind eq "other" && !$timed} {
    puts "scan_enable: $corner: other endpoints: none"
    continue
  }
  foreach event {capture shift hold} {
    set text [dict get {capture "capture edge after test_se falls" shift "first shift edge after test_se rises"
      hold "hold at the edge before each change"} $event]
    if {$kind eq "enable" && $event eq "shift"} {
      set text "first shift edge of each group after test_se rises"
    }
    set label "[dict get $kind_name $kind] at $corner: $text"
    lassign $worst($kind,$event) value name group
    set where [expr {$kind eq "enable" ? "$name (group $group)" : $name}]
    if {$name eq ""} {
      fail "$label: no endpoint timed"
    } elseif {$misses($kind,$event)} {
      fail [format "%s: %d of %d miss, worst slack %.1f ps at %s" $label $misses($kind,$event) $timed $value $where]
    } else {
      puts [format "PASS scan_enable: %s: worst slack %.1f ps at %s, %d timed" $label $value $where $timed]
    }
  }
}
progress "wrote $report and $pin_table"

if {$failures} {
  puts "FAIL scan_enable: $failures failed at $corner over [join $counts {, }]"
  exit 1
}
puts "PASS scan_enable: every endpoint of test_se timed and met at $corner: [join $counts {, }]"
exit 0
