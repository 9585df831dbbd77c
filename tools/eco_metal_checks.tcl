# Ainslie-L2 wiring check for the metal-only ECO

# Return the count of opens, dead ends, rings and joints by metal alone, each one listed (laypnr's check_wiring)
proc metal_wiring_faults {} {
  return [check_wiring -verbose]
}
