# Ainslie-L2 clock select cells

# Mark or free the five clock selects' cells; the tree builder must be free to reconnect their clock pins
proc clock_selects_hold {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(core_clock_mux_[0-3]|fabric_clock_mux)[./]u_select(_inv)?$} [$inst getName]]} {
      $inst setDoNotTouch $hold
      incr count
    }
  }
  if {$count != 10} {
    error "clock selects: expected 10 cells of the five selects, found $count"
  }
  puts "clock selects: $count cells [expr {$hold ? {kept from repair} : {free for the tree builder}}]"
}
