# Ainslie-L2 build

PROJECT_ROOT := $(abspath .)
DESIGN_TOP = ainslie_l2
FLOW_DIR = build/flow
STAMP_DIR = $(FLOW_DIR)/stamps
SYNTH_DIR = $(FLOW_DIR)/synth
RESULTS_DIR = $(FLOW_DIR)/results/asap7/$(DESIGN_TOP)/base
LOG_DIR = $(FLOW_DIR)/logs/asap7/$(DESIGN_TOP)/base
OUTLINE_MK = $(FLOW_DIR)/outline.mk
PLACED_DEF = $(RESULTS_DIR)/placed.def
PLACED_NETLIST = $(RESULTS_DIR)/placed.v
EQUIVALENCE_DIR = $(FLOW_DIR)/equivalence
EQUIVALENCE_NETLIST = $(FLOW_DIR)/equivalence_netlist.v
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

include flow/libraries.mk
include tools/tools.mk
include scripts/checks.mk

# Take the RTL file list from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
# Spare clusters: all, or a count for trials
SPARE_CLUSTERS ?= all

SYNTH_CONSTRAINTS = constraints/func.sdc constraints/shared.sdc constraints/mission_clocks.sdc constraints/mission_interfaces.sdc
FLOOR_SCRIPTS = flow/config.mk flow/libraries.mk flow/geometry.tcl flow/macros.tcl flow/pins.tcl flow/pins_release_1_1.tcl flow/pdn.tcl \
  flow/dont_use.tcl flow/clock_selects.tcl flow/barred_cells.tcl flow/scan_groups.tcl flow/scan_swap.tcl flow/post_floorplan.tcl flow/post_pdn.tcl
PLACE_SCRIPTS = flow/config.mk flow/post_global_place.tcl flow/spare_cells.tcl flow/scan_groups.tcl flow/scan_stitch.tcl flow/post_place.tcl \
  flow/barred_cells.tcl
CTS_SCRIPTS = flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_selects.tcl flow/barred_cells.tcl
GRT_SCRIPTS = flow/config.mk flow/post_global_route.tcl flow/barred_cells.tcl
ROUTE_SCRIPTS = flow/config.mk
FINISH_SCRIPTS = flow/config.mk flow/pre_final_report.tcl flow/barred_cells.tcl

# Let one flow run at a time touch the shared results
FLOW_LOCK = flock $(FLOW_DIR)/.lock

ORFS = $(FLOW_LOCK) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) PROJECT_ROOT=$(PROJECT_ROOT) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=8 SPARE_CLUSTERS=$(SPARE_CLUSTERS)

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 pins-release-1.1 all flow synth outline floorplan place cts grt route finish gds eco constraints-check equivalence early floorplan-check \
  floorplan-check-bad floorplan-check-chains signoff-design bumps signoff record handoff handoff-sessions handoff-checks-bad ci \
  model picture picture-routed picture-units picture-spares handoff-ir handoff-ir-bad FORCE

all: flow

# Record the content of a stage's inputs and settings; the stamp changes only when they do
define content_stamp
	@mkdir -p $(dir $@)
	@{ test -z "$(filter-out $(wildcard $(1)),$(1))" || { echo "missing inputs: $(filter-out $(wildcard $(1)),$(1))" >&2; exit 1; }; \
	   sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
$(STAMP_DIR)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none" >&2; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/libraries.mk,$(RTL_FILES) $(FLOW_DONT_USE))

$(SYNTH_NETLIST_FILES): $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(DESIGN_TOP)"
	$(synthesize)

synth: $(SYNTH_NETLIST_FILES)

# The outline that the synthesized area would give, beside the fixed one of flow/config.mk, for the floorplan check
$(STAMP_DIR)/outline: $(SYNTH_NETLIST_FILES) FORCE
	$(call content_stamp,$(SYNTH_NETLIST_FILES) flow/outline.tcl flow/libraries.mk)

$(OUTLINE_MK): $(STAMP_DIR)/outline
	OUTLINE_LEFS="$(FLOW_LEFS)" OUTLINE_NETLIST=$(SYNTH_NETLIST_FILES) OUTLINE_MK=$@ DESIGN_NAME=$(DESIGN_TOP) \
	  $(PNR) flow/outline.tcl > $(FLOW_DIR)/outline.log 2>&1 || { tail -20 $(FLOW_DIR)/outline.log; exit 1; }
	@grep "^outline:" $(FLOW_DIR)/outline.log

outline: $(OUTLINE_MK)

# Floorplan: netlist into the flow, outline, scan swap, pins, macros, taps and grid
$(STAMP_DIR)/floorplan: $(SYNTH_NETLIST_FILES) FORCE
	$(call content_stamp,$(SYNTH_NETLIST_FILES) $(CONSTRAINTS) $(FLOOR_SCRIPTS))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(RESULTS_DIR)
	rm -f $(RESULTS_DIR)/[123]_*
	cp $(SYNTH_NETLIST_FILES) $(RESULTS_DIR)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS_DIR)/2_floorplan.odb

# Placement through detailed placement, with its checks
$(STAMP_DIR)/place: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc $(PLACE_SCRIPTS),spares $(SPARE_CLUSTERS))

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(ORFS) do-place

place: $(RESULTS_DIR)/3_place.odb

# Clock tree, with timing repair on the built tree
$(STAMP_DIR)/cts: $(RESULTS_DIR)/3_place.odb FORCE
	$(call content_stamp,$(RESULTS_DIR)/3_place.odb $(CTS_SCRIPTS) $(CONSTRAINTS))

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(ORFS) do-cts

cts: $(RESULTS_DIR)/4_cts.odb

# Global routing, with repair on the global routes; it stops on overflow or a far setup miss
$(STAMP_DIR)/grt: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(RESULTS_DIR)/4_cts.odb $(GRT_SCRIPTS))

$(RESULTS_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt
	$(ORFS) do-5_1_grt

grt: $(RESULTS_DIR)/5_1_grt.odb

# Detailed routing and filler cells
$(STAMP_DIR)/route: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call content_stamp,$(RESULTS_DIR)/5_1_grt.odb $(ROUTE_SCRIPTS))

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS_DIR)/5_route.odb

# Final database, DEF, netlist and parasitics
$(STAMP_DIR)/finish: $(RESULTS_DIR)/5_route.odb FORCE
	$(call content_stamp,$(RESULTS_DIR)/5_route.odb $(FINISH_SCRIPTS))

$(RESULTS_DIR)/6_final.def: $(STAMP_DIR)/finish
	$(ORFS) do-finish

finish: $(RESULTS_DIR)/6_final.def

# GDS of the routed design
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def
	$(ORFS) do-gds

gds: $(RESULTS_DIR)/6_final.gds

# ECO on the routed database: the last setup, hold and slew misses, then a new DEF, netlist, parasitics and GDS
FINAL_DEF = $(RESULTS_DIR)/7_eco.def
FINAL_NETLIST = $(RESULTS_DIR)/7_eco.v
FINAL_SPEF = $(RESULTS_DIR)/7_eco.spef
FINAL_GDS = $(RESULTS_DIR)/7_eco.gds
ECO_MODES = capture_scan_enable shift flow
# Slew pass on the open timer: drivers of pins within the margin of the slow Liberty's 320 ps limit take a faster flavor.
# Its extraction read run 12's miss at 328.3 ps, as the sign-off did, so the margin is small.
SLEW_LIMIT_PS = 320
SLEW_MARGIN_PS = 3
# Goal passes after the slew pass, each MODE:CORNER:REPAIR:MARGIN_PS[:SETUP_GUARD_PS] in one mode and corner alone, the
# guard being the setup slack that a hold pass keeps (3 ps unless given), which keep every
# mode's and corner's worst slack within 10 ps of release 1.1's (signoff/ainslie_l2.toml) with 2.5 to 3.5 ps in hand
# for the difference between this extraction and the sign-off's
ECO_GOAL_PASSES = func:slow:setup:55 func:typical:setup:190 shift:slow:setup:503 shift:slow:hold:27:503 \
  capture:slow:hold:19 mbist:slow:hold:43:55 mbist:typical:hold:25:190 mbist:fast:hold:11
$(STAMP_DIR)/eco: $(RESULTS_DIR)/6_final.gds FORCE
	$(call content_stamp,$(RESULTS_DIR)/6_final.def flow/eco.tcl flow/eco_slew.tcl flow/eco_swap.tcl flow/config.mk flow/libraries.mk $(CONSTRAINTS),$(ECO_GOAL_PASSES))

# Repair hold in the scan modes first, whose port and reset paths the layout constraints do not time, then the layout
# constraints, and finish with the slew pass, whose flavor swaps keep every wire. The capture pass times test_se into the
# shift phase counter and the group clock gates, which the sign-off's modes hold. The scan passes time the layout
# constraints beside their own, so that their hold buffers spend no functional setup.
$(FINAL_DEF): $(STAMP_DIR)/eco
	@mkdir -p $(LOG_DIR)
	@input=$(RESULTS_DIR)/6_final.odb; for mode in $(ECO_MODES); do \
	  guard=constraints/flow.sdc; if [ $$mode = flow ]; then guard=; fi; \
	  ECO_IN=$$input ECO_OUT=$(RESULTS_DIR)/7_eco_$$mode ECO_SDC=constraints/$$mode.sdc ECO_GUARD_SDC=$$guard FLOW_LEFS="$(FLOW_LEFS)" \
	    SLOW_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_STD_LIBS) $(MACRO_LIBS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	    SETRC_TCL=$(ASAP7_DIR)/setRC.tcl FILL_CELLS="$(FILL_CELL_NAMES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(PNR) -threads 8 flow/eco.tcl > $(LOG_DIR)/7_eco_$$mode.log 2>&1 || { tail -30 $(LOG_DIR)/7_eco_$$mode.log; exit 1; }; \
	  grep "^eco:" $(LOG_DIR)/7_eco_$$mode.log | sed "s/^eco:/eco $$mode:/"; \
	  input=$(RESULTS_DIR)/7_eco_$$mode.odb; \
	done
	SLEW_DEF=$(RESULTS_DIR)/7_eco_flow.def SLEW_SPEF=$(RESULTS_DIR)/7_eco_slew.spef SLEW_SDC=constraints/func.sdc \
	  SETRC_TCL=$(ASAP7_DIR)/setRC.tcl RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) SLEW_MARGIN_PS=$(SLEW_MARGIN_PS) SLEW_SWAPS=$(RESULTS_DIR)/7_eco_slew.swaps \
	  FLOW_LEFS="$(FLOW_LEFS)" SLOW_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" \
	  openroad -no_splash -no_init -threads 8 -exit flow/eco_slew.tcl > $(LOG_DIR)/7_eco_slew.log 2>&1 \
	  || { grep -v "^\[" $(LOG_DIR)/7_eco_slew.log | tail -30; exit 1; }
	@grep "^eco slew:" $(LOG_DIR)/7_eco_slew.log
	ECO_IN=$(RESULTS_DIR)/7_eco_flow.odb ECO_OUT=$(RESULTS_DIR)/7_eco_swap SLEW_SWAPS=$(RESULTS_DIR)/7_eco_slew.swaps \
	  FLOW_LEFS="$(FLOW_LEFS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR) -threads 8 flow/eco_swap.tcl > $(LOG_DIR)/7_eco_swap.log 2>&1 || { tail -30 $(LOG_DIR)/7_eco_swap.log; exit 1; }
	@grep "^eco swap:" $(LOG_DIR)/7_eco_swap.log
	@input=$(RESULTS_DIR)/7_eco_swap; index=0; for pass in $(ECO_GOAL_PASSES); do \
	  set -- $$(echo $$pass | tr : ' '); index=$$((index + 1)); output=$(RESULTS_DIR)/7_eco_goal_$$index; \
	  setup=$${5:-3.0}; hold=5.0; if [ $$3 = setup ]; then setup=$$4; else hold=$$4; fi; \
	  ECO_IN=$$input.odb ECO_OUT=$$output ECO_SDC=constraints/$$1.sdc ECO_CORNERS=$$2 ECO_REPAIR=$$3 \
	    ECO_SETUP_MARGIN=$$setup ECO_HOLD_MARGIN=$$hold FLOW_LEFS="$(FLOW_LEFS)" \
	    SLOW_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_STD_LIBS) $(MACRO_LIBS)" \
	    TYPICAL_LIBS="$(TYPICAL_STD_LIBS) $(MACRO_LIBS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	    SETRC_TCL=$(ASAP7_DIR)/setRC.tcl FILL_CELLS="$(FILL_CELL_NAMES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(PNR) -threads 8 flow/eco.tcl > $(LOG_DIR)/7_eco_goal_$$index.log 2>&1 || { tail -30 $(LOG_DIR)/7_eco_goal_$$index.log; exit 1; }; \
	  grep "^eco" $(LOG_DIR)/7_eco_goal_$$index.log | grep -v "^eco: .* nets to route" | sed "s/^eco:/eco goal $$pass:/"; \
	  input=$$output; \
	done; \
	for kind in odb def v spef; do cp $$input.$$kind $(RESULTS_DIR)/7_eco.$$kind; done

# Stream from the results folder, where the technology file finds its LEFs
$(FINAL_GDS): $(FINAL_DEF)
	cd $(RESULTS_DIR) && GDS_ALLOW_EMPTY="fake.*" KLAYOUT_CMD=$$(command -v klayout) $(FLOW_HOME)/scripts/klayout.sh -zz \
	  -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $(FINAL_DEF)) -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(abspath $(FINAL_GDS)) -rd tech_file=$(abspath $(FLOW_DIR))/objects/asap7/$(DESIGN_TOP)/base/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(abspath $(LOG_DIR))/7_eco_gds.log 2>&1 \
	  || { tail -20 $(abspath $(LOG_DIR))/7_eco_gds.log; exit 1; }
	@if grep "WARNING" $(LOG_DIR)/7_eco_gds.log | grep -v "Matches GDS_ALLOW_EMPTY"; then \
	  echo "the GDS stream warned beyond the empty macros"; exit 1; fi

eco: $(FINAL_GDS)

flow: eco

# Earlier releases, each rebuilt from its own commit in a folder of its own, its final DEF checked against the hash
# of its release run. The configuration's [frozen] table keeps ports, pins, pin order and outline of 1.1's final DEF.
# A build takes the commit's own make target in a clean export of that commit, with a build folder of its own.
RELEASE_1_0_COMMIT = 373adf3
RELEASE_1_0_TARGET = eco
RELEASE_1_0_FINAL = build/flow/results/asap7/ainslie_l2/base/7_eco.def
RELEASE_1_0_SHA256 = bb6d4eafa5e9ae49aa7bbf4528b0fddc447ed890fa1812c5c408a6393f0240af
RELEASE_1_1_COMMIT = 3baf423
RELEASE_1_1_TARGET = hold-eco
RELEASE_1_1_FINAL = build/hold/layout/hold.def
RELEASE_1_1_SHA256 = cfa8f13181699187e2c15dd83859d53c55599f7ef45fd379caea9b75f0b99fc3
RELEASE_1_1_DEF = build/release-1.1/$(RELEASE_1_1_FINAL)
RELEASE_1_2_COMMIT = 860ce1c
RELEASE_1_2_TARGET = eco
RELEASE_1_2_FINAL = build/flow/results/asap7/ainslie_l2/base/7_eco.def
RELEASE_1_2_SHA256 = 5123647c59b2a876914879fbf76015b8b60e2f330578403e7a7255152ab51d71
RELEASE_1_3_COMMIT = 63b27c4
RELEASE_1_3_TARGET = stall-layout
RELEASE_1_3_FINAL = build/stall/layout/ainslie_l2.def
RELEASE_1_3_SHA256 = 3bcb2aaca99f05810fd059c7dc10748e5e8f6485aca356b31008237b7c4114eb

# 1 release, e.g. 1.1; 2 its variable prefix
define earlier_release
	@mkdir -p build/release-$(1)
	@if test -s build/release-$(1)/$($(2)_FINAL) && \
	  test "$$(sha256sum < build/release-$(1)/$($(2)_FINAL) | cut -c1-64)" = $($(2)_SHA256); then \
	  echo "release $(1): final DEF of $($(2)_COMMIT) present, sha256 $($(2)_SHA256)"; \
	else \
	  rm -rf build/release-$(1) && mkdir -p build/release-$(1) && \
	  git archive $($(2)_COMMIT) | tar -x -C build/release-$(1) && \
	  echo "release $(1): make $($(2)_TARGET) at $($(2)_COMMIT) (log build/release-$(1).log)" && \
	  { $(MAKE) --no-print-directory -C build/release-$(1) $($(2)_TARGET) > build/release-$(1).log 2>&1 \
	    || { tail -20 build/release-$(1).log; exit 1; }; } && \
	  sha=$$(sha256sum < build/release-$(1)/$($(2)_FINAL) | cut -c1-64) && \
	  if test $$sha = $($(2)_SHA256); then echo "release $(1): rebuilt from $($(2)_COMMIT), final DEF sha256 $$sha as released"; \
	  else echo "release $(1): rebuilt from $($(2)_COMMIT), final DEF sha256 $$sha, released $($(2)_SHA256)"; exit 1; fi; \
	fi
endef

release-1.0:
	$(call earlier_release,1.0,RELEASE_1_0)

release-1.1:
	$(call earlier_release,1.1,RELEASE_1_1)

release-1.2:
	$(call earlier_release,1.2,RELEASE_1_2)

release-1.3:
	$(call earlier_release,1.3,RELEASE_1_3)

# Pin places of release 1.1 for the floorplan, written again from its rebuilt final DEF
pins-release-1.1: release-1.1
	python3 scripts/pins_from_def.py $(RELEASE_1_1_DEF) --release 1.1 --out flow/pins_release_1_1.tcl

# Constraints of every mode on the placed design: warnings are errors
MODES = func shift capture mbist
constraints-check: $(RESULTS_DIR)/3_place.odb
	@for mode in $(MODES); do \
	  echo "constraints of mode $$mode"; \
	  CHECK_MODE=$$mode FLOW_LEFS="$(FLOW_LEFS)" SLOW_STD_LIBS="$(SLOW_STD_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    PLACED_DEF=$(PLACED_DEF) $(PNR) flow/check_constraints.tcl > $(FLOW_DIR)/constraints_$$mode.log 2>&1 \
	    || { grep -v "^read " $(FLOW_DIR)/constraints_$$mode.log | tail -25; exit 1; }; \
	  grep -A3 "^constraints: mode" $(FLOW_DIR)/constraints_$$mode.log; \
	done

# Equivalence of the placed netlist with the RTL, scan outputs aside
$(EQUIVALENCE_NETLIST): $(RESULTS_DIR)/3_place.odb flow/equivalence_netlist.tcl
	PLACED_ODB=$(RESULTS_DIR)/3_place.odb NETLIST_OUT=$@ FLOW_LEFS="$(FLOW_LEFS)" \
	  $(PNR) flow/equivalence_netlist.tcl > $(FLOW_DIR)/equivalence_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/equivalence_netlist.log; exit 1; }

equivalence: $(EQUIVALENCE_NETLIST)
	$(prove_equivalence)

# Compare points that the sign-off's rtl check left on random cycles (release 1.1's list by default), each proved on a
# final netlist by the equivalence checker; RTL_POINTS_RUN names a sign-off run's rtl folder for rtl-points-list
RTL_POINTS_DIR = build/rtl_points
RTL_POINTS_LIST ?= tests/cases/rtl_points_release_1_1.txt
RTL_POINTS_NETLIST ?= $(RESULTS_DIR)/7_eco.v
RTL_POINTS_RTL ?= $(RTL_FILES)
RTL_POINTS_INCLUDE ?= rtl
RTL_POINTS_STAGES ?= $(SYNTH_DIR)/stages
RTL_POINTS_BAD = $(CHECKS_DIR)/rtl_points_bad.v
RTL_POINTS_BAD_MESSAGE = FAIL rtl_points: u_registers.reserve_total[2] not proved (rtl_point_u_registers_reserve_total_2 differs

.PHONY: rtl-points rtl-points-list rtl-points-list-bad rtl-points-bad

rtl-points:
	$(prove_rtl_points)

rtl-points-list:
	python3 scripts/rtl_points.py list $(RTL_POINTS_RUN) -o $(RTL_POINTS_LIST)

rtl-points-list-bad:
	$(call expect_failure,python3 scripts/rtl_points.py list tests/cases/rtl_points_unparsed/rtl,$(CHECKS_DIR)/rtl_points_list_bad.log,FAIL rtl_points: tests/cases/rtl_points_unparsed/rtl/points.txt:3: cannot parse 'undecided regis')

# The bad netlist inverts the next state of one listed register
rtl-points-bad:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/rtl_points_mutant.py $(RTL_POINTS_NETLIST) 'u_registers.reserve_total[2]' -o $(RTL_POINTS_BAD)
	$(call expect_failure,$(MAKE) --no-print-directory rtl-points RTL_POINTS_DIR=build/rtl_points_bad RTL_POINTS_NETLIST=$(RTL_POINTS_BAD),$(CHECKS_DIR)/rtl_points_bad.log,$(RTL_POINTS_BAD_MESSAGE))

# Early sign-off on the placed DEF
early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The release that make signoff, record and handoff serve: the head's flow and its final layout
RELEASE_CONFIG = $(SIGNOFF_CONFIG)
RELEASE_LIMITS = signoff/ainslie_l2.limits.toml
RELEASE_NAME = ainslie_l2
RELEASE_DESIGN = design.json
RELEASE_SYNTH = $(SYNTH_NETLIST_FILES)
RELEASE_DEF = $(FINAL_DEF)
RELEASE_NETLIST = $(FINAL_NETLIST)
RELEASE_SPEF = $(FINAL_SPEF)
RELEASE_GDS = $(FINAL_GDS)

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Bump feeds for the drop analysis, from the final DEF's M9 straps
bumps: $(FINAL_DEF)
	python3 scripts/bumps.py $(FINAL_DEF) --out signoff/bumps.toml

# Whole sign-off from a clean checkout: the flow to GDS with its ECO stage, release 1.1's final DEF rebuilt from its
# commit for the frozen integration view, every check of the release's configuration on the all-miss workload, power
# and drop on the shift workload, then the project's own checks on the release's layout. The whole sign-off runs in the
# background, since the shift-power variant (its own output folder) and the own checks read only the flow's results;
# their output goes to signoff_side.log, which is printed once the sign-off has ended. Each step runs on its own line,
# so that make -n only prints the sign-off runs. SIGNOFF_FLAGS=--release runs the release bars (see record below).
SHIFT_POWER = -D variant=-shift -D power_mode=shift -D power_run=test=shift_power \
  -D power_from=shift_window_start_ns -D power_to=shift_window_end_ns
SIGNOFF_FLAGS ?=
# Jobs of each sign-off run: with the default of one a core, thirteen fault benches compiled at once and ran the
# machine's 48 GB out of memory
SIGNOFF_JOBS ?= 8
SIDE_LOG = $(FLOW_DIR)/signoff_side.log
RELEASE_CHECKS = CHECK_DEF=$(RELEASE_DEF) CHECK_NETLIST=$(RELEASE_NETLIST) ROUTED_DEF=$(RELEASE_DEF) ROUTED_SPEF=$(RELEASE_SPEF) \
  SCAN_CHAINS=$(RELEASE_CHAINS) TEST_NETLIST=$(RELEASE_NETLIST) TEST_DESIGN=$(RELEASE_DESIGN)
signoff: eco synth bumps release-1.1
	@rm -f $(FLOW_DIR)/signoff.failed $(FLOW_DIR)/signoff.ended $(SIDE_LOG)
	{ signoff run $(RELEASE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(FLOW_DIR)/signoff.failed; touch $(FLOW_DIR)/signoff.ended; } &
	signoff run $(RELEASE_CONFIG) -j 2 $(SHIFT_POWER) --only power,ir >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) --no-print-directory check-utilization >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) --no-print-directory check-scan-select check-slvt-share check-clock-skew check-xcheck check-scan-shift \
	  check-test-netlist check-scan-enable check-spare-cells check-reset-crossing $(RELEASE_CHECKS) >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	@while [ ! -e $(FLOW_DIR)/signoff.ended ]; do sleep 20; done
	$(MAKE) --no-print-directory handoff-spef >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	@echo "== shift-power variant, own checks and the hand-off SPEF, beside and after the sign-off ($(SIDE_LOG)) =="; cat $(SIDE_LOG)
	@test ! -e $(FLOW_DIR)/signoff.failed

# Renew the record (runs/signoff.csv) on the release's layout with the checks whose figures a layout change moves; the
# audit's figures (endpoints, exceptions) stay. A release run (SIGNOFF_FLAGS=--release) compares its figures with the
# record and cannot write it, so a release is make record, a commit of runs/signoff.csv, then make signoff. A
# configuration with no rows yet needs the audit's figures too:
# make record RECORD_CHECKS=$(RECORD_CHECKS),sdc,constrained,exceptions (about an hour).
RECORD_CHECKS = bench,design,size,placement,frozen,routing,power,ir,slack,goals
record: eco synth bumps release-1.1
	signoff run $(RELEASE_CONFIG) -j $(SIGNOFF_JOBS) --record --only $(RECORD_CHECKS) --out build/signoff/record

# Floorplan and scan targets on the placed design
floorplan-check: $(RESULTS_DIR)/3_place.odb $(OUTLINE_MK)
	openroad -python -exit scripts/check_floorplan.py -- --def $(PLACED_DEF) --lefs $(FLOW_LEFS) --config flow/config.mk --outline $(OUTLINE_MK)

# Show the check failing on a deliberately bad placement, for the planted faults and not for a crash
BAD_FLOORPLAN_FAULTS = "FAIL tag macro tag0 is R0, planned MY" "FAIL 3 pins off their planned side" \
  "FAIL signal routing tops out at M9, planned M7" "FAIL macro tag0 has a halo" "FAIL synthesized utilization 32.0%" \
  "FAIL DIE_AREA is 0.000 0.000 212.160 134.190, planned 0 0 213.462 135.540"
floorplan-check-bad:
	@mkdir -p $(FLOW_DIR)
	@if openroad -python -exit scripts/check_floorplan.py -- --def tests/cases/bad_floorplan.def --lefs $(FLOW_LEFS) \
	  --config tests/cases/bad_config.mk --outline tests/cases/bad_outline.mk > $(FLOW_DIR)/floorplan_check_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -qF "$$fault" $(FLOW_DIR)/floorplan_check_bad.log || { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done
	@echo "the floorplan check refused tests/cases/bad_floorplan.def for each planted fault"

# Ask for stitched chains, which fails until stitching lands
floorplan-check-chains: $(RESULTS_DIR)/3_place.odb $(OUTLINE_MK)
	openroad -python -exit scripts/check_floorplan.py -- --def $(PLACED_DEF) --lefs $(FLOW_LEFS) --config flow/config.mk \
	  --outline $(OUTLINE_MK) --chains

# Layout picture of the placed design
picture: $(RESULTS_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) FLOW_LEFS="$(FLOW_LEFS)" PICTURE=runs/ainslie_l2_placed.png \
	  openroad -exit flow/picture.tcl

# Layout picture of the release's final design, with its signal wires
picture-routed: $(RELEASE_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(RELEASE_DEF) FLOW_LEFS="$(FLOW_LEFS)" PICTURE=runs/ainslie_l2_routed.png PICTURE_WIRES=1 \
	  openroad -exit flow/picture.tcl

# Layout picture of the release's final design with the cells coloured by unit, for the README
picture-units: $(RELEASE_DEF)
	openroad -python -exit scripts/unit_picture.py -- --def $(RELEASE_DEF) --lefs $(FLOW_LEFS) --out runs/ainslie_l2_units.png

# Layout picture of the release's final design with the spare clusters marked: spare gates green, spare flops
# magenta, each cluster boxed in yellow with its 15 um reach in blue
picture-spares: $(RELEASE_DEF)
	python3 scripts/spare_picture.py $(RELEASE_DEF) --lefs $(FLOW_LEFS) --out runs/ainslie_l2_spares.png

# Continuous integration: every step runs in turn, a step on the placed design counts as failed when the flow failed,
# and the summary counts them
CI_STEPS = signoff-design place constraints-check equivalence early floorplan-check floorplan-check-bad check-scan-select \
  check-scan-select-bad check-spare-cells-bad rtl-points-list-bad check-reset-crossing check-reset-crossing-bad
CI_AFTER_FLOW = constraints-check equivalence early floorplan-check
ci:
	@passed=0; failed=0; missed=""; flow_failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if [ $$flow_failed = 1 ] && echo " $(CI_AFTER_FLOW) " | grep -q " $$step "; then \
	    echo "$$step: not run, because the flow failed"; failed=$$((failed + 1)); missed="$$missed $$step"; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; [ $$step = place ] && flow_failed=1; fi; \
	done; \
	test -z "$$missed" || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views for chip integration and drop reports of every mode
include scripts/handoff.mk

# Murphi models, outside CI
model:
	$(MAKE) -C formal

FORCE:
