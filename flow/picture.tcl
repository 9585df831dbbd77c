# Ainslie-L2 layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Show the cells, macros and pins; a routed picture also shows the signal layers, without the grid's top straps
set options [list -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false}]
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach layer {M1 V1 M8 V8 M9 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  lappend options -display_option {Layers/* false}
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
