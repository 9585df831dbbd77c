# Ainslie-L2 barred cells ahead of the floorplan repair

# Bar the cells here, because the floorplan step repairs timing before the flow's own set_dont_use
set_dont_use $::env(DONT_USE_CELLS)
