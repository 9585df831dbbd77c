# Ainslie-L2 flow settings

export DESIGN_NAME = ainslie_l2
export DESIGN_NICKNAME = ainslie_l2
export PLATFORM = asap7

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# The layout's own constraints: functional mode with the scan enable free, so scan paths get hold repair
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_MODE_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

include $(PROJECT_ROOT)/flow/libraries.mk

# SRAM macros
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: the macros have a typical view only, so both corners read it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Barred cells; the platform sets this list later, so override keeps ours
override export DONT_USE_CELLS = $(FLOW_DONT_USE)

# Outline, fixed at RTL freeze: core 209.142 x 131.220 um (3,873 sites by 243 pairs of rows) with a 2.16 um margin on
# every side, so the die is 213.462 x 135.540 um (28,932.6 um2). The specification derives it from 56% placed
# utilization at 1.6:1; flow/outline.tcl repeats that derivation from each synthesis for the floorplan check only.
export DIE_AREA = 0 0 213.462 135.540
export CORE_AREA = 2.160 2.160 211.302 133.380

# Floorplan; the barred cells are set before the floorplan's own timing repair
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/post_pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Routing layers: signals on M2 to M7 above the cells' M1, supply alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_place.tcl

# Spare clusters after global placement: a grid of about 20 um, every cell within 14 um of a cluster's site, so that
# legalization leaves it within 15 um of the cluster; SPARE_CLUSTERS limits the count for trials
export SPARE_PITCH_UM = 20
export SPARE_REACH_UM = 14
export SPARE_CLUSTERS ?= all
export SKIP_REPORT_METRICS = 1

# Timing repair margins at every stage
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Clock tree: skew bounded, each SRAM on a clock buffer of its own at leaf depth, repair on the built tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final_report.tcl

# Setup slack below which detailed routing does not start, in ps
export ROUTE_SETUP_FLOOR = 40
