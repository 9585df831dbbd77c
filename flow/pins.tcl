# Ainslie-L2 pin places

# Place every signal pin where release 1.1 has it and fix it, because chip integration holds that view; side regions
# alone would let the pin placer reorder a side for a new netlist
set block [ord::get_db_block]
source [file join [file dirname [info script]] pins_release_1_1.tcl]

# Stop on a port that the release did not place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports have no place from release 1.1: [lrange $missing 0 9]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts "pins: every signal pin placed from release 1.1 and fixed"
