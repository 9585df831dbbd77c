#!/usr/bin/env tclsh
# Counterexample inputs by cycle

set signals {
  rst_n push_valid push_tenant push_dirty tenant_hold east_busy
  u_original.depth<0> u_original.tail_dirty<0> u_mutant.tail_dirty<0>
  original_grant_valid original_grant_tenant original_grant_dirty mutant_grant_dirty
  original_grant_entry mutant_grant_entry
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
    set bits [dict get $values $signal]
    if {[regexp {^[01]+$} $bits]} {
      set bits [format %x [expr "0b$bits"]]
    }
    lappend fields "[regsub {^u_} $signal {}]=$bits"
  }
  puts [join $fields " "]
  incr step
}
