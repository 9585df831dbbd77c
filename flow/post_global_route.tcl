# Ainslie-L2 after global routing

# Refuse barred cells left by the repair on global routes
source [file join [file dirname [info script]] barred_cells.tcl]

# Report timing on global routes at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end

# Stop before detailed routing while setup misses by more than the route can give back
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$::env(ROUTE_SETUP_FLOOR)} {
  error [format "global route: worst setup slack %.1f ps is below the floor of -%s ps for detailed routing" $worst $::env(ROUTE_SETUP_FLOOR)]
}
