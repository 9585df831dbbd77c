# Synthesis of ainslie_l2

# Read the words given by the make include
set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set sdc_file $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_RTL_FILES)
set std_libs $::env(SYNTH_STD_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)

set_thread_count 8

# Read the slow corner, standard cells first and macros last
read_liberty $std_libs
read_liberty $macro_libs

# Keep the flow's barred cells out
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $top -include rtl $rtl_files

# Keep every register of the source by name and polarity, so equivalence and sign-off pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep the five clock selects as instantiated: kit cells chosen for the clock tree
set_dont_touch {u_core_clock_mux_0 u_core_clock_mux_1 u_core_clock_mux_2 u_core_clock_mux_3 u_fabric_clock_mux}

# Take the estimate of OpenROAD's longer wires and deeper trees
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/synth.v
