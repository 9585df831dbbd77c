# Placed layout and parasitics of the scan enable test case

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_verilog tests/cases/scan_enable_slow.v
link_design scan_enable_slow

# floorplan and place
initialize_floorplan -die_area {0 0 30 30} -core_area {3 3 27 27} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement

# extract from placement and write the case
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CASE_SPEF)
write_def $::env(CASE_DEF)
