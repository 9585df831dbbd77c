# Ainslie-L2 hand-off views of one corner

set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Read the kit, the macros and the final layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ainslie_l2.lef
}

# Take the input driver out of a copy of the functional constraints, because the view's arcs would
# count it and the top's own driver again
file mkdir $out_dir/view_$corner
set shared_copy $out_dir/view_$corner/shared.sdc
set func_copy $out_dir/view_$corner/func.sdc
set handle [open constraints/shared.sdc]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set handle [open $shared_copy w]
puts -nonewline $handle $text
close $handle
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
set text [string map [list "source constraints/shared.sdc" "source $shared_copy"] $text]
set handle [open $func_copy w]
puts -nonewline $handle $text
close $handle

# Time the extracted layout in functional mode and write this corner's view
set ::clock_tree_built 1
read_sdc $func_copy
read_spef $::env(FINAL_SPEF)
write_timing_model -library_name ainslie_l2_$corner $out_dir/ainslie_l2_$corner.lib
puts "handoff: wrote the $corner view"
