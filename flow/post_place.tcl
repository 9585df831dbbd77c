# Ainslie-L2 placement checks

set block [ord::get_db_block]

# Connect the supply pins of cells that placement added
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "placement: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Refuse barred cells left by placement repair
source [file join [file dirname [info script]] barred_cells.tcl]

# Check legality of every cell and macro
check_placement -verbose

# Refuse gaps in the constraints: unconstrained endpoints, unclocked registers, loops
utl::redirectStringBegin
check_setup -verbose
set gaps [utl::redirectStringEnd]
puts $gaps
if {[string trim $gaps] ne ""} {
  error "placement: check_setup found gaps in the constraints"
}

# Report placed timing at both corners
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end

write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells [list TAPCELL*] $::env(RESULTS_DIR)/placed.v
