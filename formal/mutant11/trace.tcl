#!/usr/bin/env tclsh
# Counterexample inputs by cycle

set signals {
  rst_n test_se read write
  free_bist_active free_bist_clear free_bist_read free_bist_write free_bist_address
  free_bist_compare free_bist_ebit
  g_controller.u_mbist.bist_active g_controller.u_mbist.bist_clear
  g_controller.u_mbist.target_bist_read g_controller.u_mbist.target_bist_write
  g_controller.u_mbist.target_bist_addr g_controller.u_mbist.target_bist_compare
  g_controller.u_mbist.target_bist_ebit u_original.macro_read_data
  original_bist_fail mutant_bist_fail
}

set vcd [open [lindex $argv 0]]
set scope {}
set names [dict create]
set values [dict create]
set rows {}
set time ""

# read the VCD, keeping the values at each rising clock sample
while {[gets $vcd line] >= 0} {
  set line [string trim $line]
  switch -glob -- $line {
    {$scope*} { lappend scope [lindex $line 2] }
    {$upscope*} { set scope [lrange $scope 0 end-1] }
    {$var*} {
      set name [join [concat [lrange $scope 1 end] [list [lindex $line 4]]] .]
      dict lappend names [lindex $line 3] $name
    }
    {#*} {
      if {$time ne ""} { lappend rows $time $values }
      set time [string range $line 1 end]
    }
    {b*} {
      lassign [split [string range $line 1 end]] bits code
      if {[dict exists $names $code]} {
        foreach name [dict get $names $code] { dict set values $name $bits }
      }
    }
    {[01xz]*} {
      set code [string range $line 1 end]
      if {[dict exists $names $code]} {
        foreach name [dict get $names $code] { dict set values $name [string index $line 0] }
      }
    }
  }
}
lappend rows $time $values
close $vcd

# print one line per cycle, in hex, for the signals that the trace holds
set step 0
foreach {time values} $rows {
  if {![dict exists $values clk] || [dict get $values clk] ne "1"} { continue }
  set fields [list "cycle $step:"]
  foreach signal $signals {
    if {![dict exists $values $signal]} { continue }
    if {[string match free_* $signal] && [dict exists $values g_controller.u_mbist.bist_active]} {
      continue
    }
    set bits [dict get $values $signal]
    if {[regexp {^[01]+$} $bits]} {
      set bits [format %x [expr "0b$bits"]]
    }
    lappend fields "[lindex [split $signal .] end]=$bits"
  }
  puts [join $fields " "]
  incr step
}
