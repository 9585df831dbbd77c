# Ainslie-L2 layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Show the cells, macros and pins without the grid's wires
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
