# Scan enable timing from test_se

set path_limit 1000000
set failures 0
set start [clock seconds]

proc fail {text} {
  global failures
  puts "FAIL scan_enable: $text"
  incr failures
}

proc progress {text} {
  puts "scan_enable: $text ([expr {[clock seconds] - $::start}] s)"
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL scan_enable: $name is not set"
    exit 1
  }
  return $::env($name)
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
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      continue
    }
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
puts "scan_enable: layout [setting SCAN_ENABLE_DEF]"
quiet "the layout" {read_def [setting SCAN_ENABLE_DEF]}
puts "scan_enable: parasitics [setting SCAN_ENABLE_SPEF]"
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

# read the capture constraints on the built tree
set ::clock_tree_built 1
puts "scan_enable: constraints [setting SCAN_ENABLE_SDC]"
quiet "the constraints" {read_sdc [setting SCAN_ENABLE_SDC]}
set_propagated_clock [all_clocks]
progress "read the constraints"

# The mode constraints hold test_se, so free it here. The tester changes test_se after a falling edge of
# test_clk (test guide, Capture procedure), and the constraints let a test port change up to 1.6 ns after
# the rising edge, counted from a register near the mean clock arrival. Both arrivals are set, so the
# later one bounds the latest change, and the constraints' 0 ps bounds the earliest. Adding the 1.6 ns
# to the falling edge is not done: it would leave the block 0.4 ns of the 2,280 ps that the
# specification gives the test ports inside it.
set enable [get_ports test_se]
set test_clock [get_clocks test_clk]
set period [get_property $test_clock period]
unset_case_analysis $enable
set_input_delay -add_delay -clock test_clk -clock_fall -max 0 $enable
puts [format "scan_enable: test_se free, test_clk period %.1f ps, latest change at the later of the port delay and\
  the falling edge (%.1f ps)" $period [expr {$period / 2}]]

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
puts "scan_enable: [dict size $group_of] chain cells in [llength [dict get $description chains]] chains"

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
set pins_found [dict create]
foreach entry $enable_pins {
  dict set cells_found [lindex $entry 1] 1
  dict set pins_found [lindex $entry 0] [lindex $entry 2]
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
progress "[llength $enable_pins] scan enable pins, [dict size $group_of] chain cells"

# Worst scan enable pin of one timing run: {slack pin}
proc worst_pin {found} {
  set worst {1e30 ""}
  foreach entry $::enable_pins {
    set pin [lindex $entry 0]
    if {[dict exists $found $pin] && [dict get $found $pin] < [lindex $worst 0]} {
      set worst [list [dict get $found $pin] $pin]
    }
  }
  return $worst
}

# Append the path to one scan enable pin to the report
proc write_path {heading direction delay pin} {
  set handle [open $::report a]
  puts $handle "== $heading"
  close $handle
  report_checks $direction $::enable -to [dict get $::pins_found $pin] -path_delay $delay -format full_clock_expanded \
    -digits 1 >> $::report
}

# Time both changes with the constraints' uncertainty of test_clk. test_se falls before the capture
# edge, which reaches every group through the open gates. Hold is timed at the edge ahead of each change:
# the capture edge before a rise, and before a fall the last shift edge, which only group 3 takes but
# every group is held to here.
set capture [worst_from_enable -fall_from $enable -path_delay max]
set rise_next [worst_from_enable -rise_from $enable -path_delay max]
set hold [worst_from_enable -from $enable -path_delay min]
lassign [worst_pin $capture] value pin
if {$pin ne ""} {
  write_path [format "worst capture edge path, slack %.1f ps" $value] -fall_from max $pin
}
lassign [worst_pin $hold] value pin
if {$pin ne ""} {
  write_path [format "worst hold path, slack %.1f ps" $value] -from min $pin
}

# Time the rise again with the 480 ps setup uncertainty of the shift clocks (specification, Clocks). The
# timer takes the next rising edge for every pin. Group g shifts first on the (g+1)th edge after test_se
# rises (test guide, Shift timing), so the judgement below adds g test periods to its slack.
set shift_uncertainty_ps 480.0
set_clock_uncertainty -setup $shift_uncertainty_ps $test_clock
set shift [worst_from_enable -rise_from $enable -path_delay max]
progress "timed test_se to [dict size $capture] endpoints"

# judge every scan enable pin
set outside 0
set worst(capture) {1e30 ""}
set worst(shift) {1e30 ""}
set worst(hold) {1e30 ""}
set misses [dict create capture 0 shift 0 hold 0]
set untimed {}
set table [open $pin_table w]
puts $table [format "%-72s %5s %12s %12s %12s" "scan enable pin" group "capture ps" "shift ps" "hold ps"]
foreach entry $enable_pins {
  lassign $entry pin cell
  if {[dict exists $group_of $cell]} {
    set group [dict get $group_of $cell]
  } else {
    set group 0
    incr outside
  }
  if {![dict exists $capture $pin] || ![dict exists $shift $pin] || ![dict exists $hold $pin]} {
    lappend untimed $pin
    puts $table [format "%-72s %5s %12s %12s %12s" $pin $group - - -]
    continue
  }
  set slack(capture) [dict get $capture $pin]
  set slack(shift) [expr {[dict get $shift $pin] + $group * $period}]
  set slack(hold) [dict get $hold $pin]
  puts $table [format "%-72s %5d %12.1f %12.1f %12.1f" $pin $group $slack(capture) $slack(shift) $slack(hold)]
  foreach event {capture shift hold} {
    if {$slack($event) < [lindex $worst($event) 0]} {
      set worst($event) [list $slack($event) $pin $group]
    }
    if {$slack($event) < 0} {
      dict incr misses $event
      if {[dict get $misses $event] <= 10} {
        set what [dict get {capture "the capture edge" shift "its first shift edge" hold "hold at the edge before the change"} $event]
        fail [format "%s misses %s by %.1f ps" $pin $what [expr {-$slack($event)}]]
      }
    }
  }
}
close $table
foreach pin [lrange $untimed 0 9] {
  fail "$pin has no timed path from test_se"
}
if {[llength $untimed]} {
  fail "[llength $untimed] of [llength $enable_pins] scan enable pins have no timed path from test_se"
}
if {$outside} {
  puts "scan_enable: $outside scan cells are in no chain of the description; their rise is judged at the first shift edge"
}
lassign $worst(shift) value pin group
if {$pin ne ""} {
  write_path [format "worst shift edge path, group %d, slack %.1f ps with %d test periods added to the slack below" \
    $group $value $group] -rise_from max $pin
}

# summarize each change
set timed [expr {[llength $enable_pins] - [llength $untimed]}]
foreach event {capture shift hold} {
  set text [dict get {capture "capture edge after test_se falls" shift "first shift edge of each group after test_se rises"
    hold "hold at the edge before each change"} $event]
  lassign $worst($event) value pin group
  if {$pin eq ""} {
    fail "$text: no pin timed"
  } elseif {[dict get $misses $event]} {
    fail [format "%s: %d of %d pins miss, worst slack %.1f ps at %s" $text [dict get $misses $event] $timed $value $pin]
  } else {
    puts [format "PASS scan_enable: %s: worst slack %.1f ps at %s (group %d), %d pins" $text $value $pin $group $timed]
  }
}

# note the other endpoints of test_se, which this check does not judge
set others {}
foreach name [lsort -unique [concat [dict keys $capture] [dict keys $rise_next] [dict keys $hold]]] {
  if {[dict exists $pins_found $name]} {
    continue
  }
  set setup 1e30
  foreach found [list $capture $rise_next] {
    if {[dict exists $found $name]} {
      set setup [expr {min($setup, [dict get $found $name])}]
    }
  }
  set early [expr {[dict exists $hold $name] ? [dict get $hold $name] : 1e30}]
  lappend others [list $name $setup $early]
}
if {[llength $others]} {
  set by_setup [lindex [lsort -real -index 1 $others] 0]
  set by_hold [lindex [lsort -real -index 2 $others] 0]
  puts [format "scan_enable: %d other endpoints of test_se, not judged: worst setup slack %.1f ps at %s at the next test_clk edge, worst hold slack %.1f ps at %s" \
    [llength $others] [lindex $by_setup 1] [lindex $by_setup 0] [lindex $by_hold 2] [lindex $by_hold 0]]
  set handle [open $report a]
  puts $handle "== other endpoints of test_se, not judged: setup at the next test_clk edge and hold, ps"
  foreach entry [lsort -index 0 $others] {
    puts $handle [format "%-72s %12.1f %12.1f" {*}$entry]
  }
  close $handle
}
progress "wrote $report and $pin_table"

if {$failures} {
  puts "FAIL scan_enable: $failures failed over [llength $enable_pins] scan enable pins"
  exit 1
}
puts "PASS scan_enable: [llength $enable_pins] scan enable pins timed from test_se"
exit 0
