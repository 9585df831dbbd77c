# Ainslie-L2 before the clock tree

# Keep the clock selects through the tree builder, which otherwise takes a faster flavor for them
source [file join [file dirname [info script]] clock_selects.tcl]
clock_selects_hold 1

# Estimate clock wires on M5, where the tree is routed, in place of the platform's average layer
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, because the tree builder would give the macros a tree of their own,
# clocked apart from the registers that face them. The post-tree hook gives each macro a buffer at leaf depth.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

# Buffer each clock port that meets logic directly, so the port drives one cell and the tree starts behind it
foreach port {core_clk fabric_clk test_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    puts "clock tree: $port meets $direct cells directly; buffered"
  }
}
