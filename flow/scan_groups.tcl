# Ainslie-L2 scan group tracing

# Find the four group clock gates of the test clocking, in group order
proc scan_group_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *u_test_clocks*u_icg [$inst getName]]} {
      lappend gates [$inst getName]
    }
  }
  set gates [lsort -dictionary $gates]
  if {[llength $gates] != 4} {
    error "scan groups: expected four group clock gates, found [llength $gates]: $gates"
  }
  return $gates
}

# Walk back from a clock pin through the clock muxes to a group gate; -1 if none
proc scan_group_of {clock_pin gates} {
  set frontier [list $clock_pin]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set group [lsearch -exact $gates [$inst getName]]
        if {$group >= 0} {
          return $group
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return -1
}
