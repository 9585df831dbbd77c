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
SYNTH_CONSTRAINTS = constraints/func.sdc constraints/shared.sdc constraints/mission_clocks.sdc constraints/mission_interfaces.sdc
FLOOR_SCRIPTS = flow/config.mk flow/libraries.mk flow/geometry.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/dont_use.tcl flow/barred_cells.tcl flow/scan_groups.tcl flow/scan_swap.tcl flow/post_floorplan.tcl flow/post_pdn.tcl
PLACE_SCRIPTS = flow/config.mk flow/post_global_place.tcl flow/scan_groups.tcl flow/scan_stitch.tcl flow/post_place.tcl \
  flow/barred_cells.tcl
CTS_SCRIPTS = flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/barred_cells.tcl
GRT_SCRIPTS = flow/config.mk flow/post_global_route.tcl flow/barred_cells.tcl
ROUTE_SCRIPTS = flow/config.mk
FINISH_SCRIPTS = flow/config.mk flow/pre_final_report.tcl flow/barred_cells.tcl

# Let one flow run at a time touch the shared results
FLOW_LOCK = flock $(FLOW_DIR)/.lock

ORFS = $(FLOW_LOCK) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) PROJECT_ROOT=$(PROJECT_ROOT) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=8

.PHONY: hold-sources hold-synth hold-eco signoff-design-hold all flow synth outline floorplan place cts grt route finish gds eco constraints-check equivalence early floorplan-check \
  floorplan-check-bad floorplan-check-chains signoff-design bumps signoff record handoff handoff-sessions handoff-checks-bad ci \
  model picture picture-routed picture-units handoff-ir handoff-ir-bad FORCE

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
	$(call content_stamp,$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc $(PLACE_SCRIPTS))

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
ECO_MODES = capture shift flow
# Slew pass on the open timer: drivers of pins within the margin of the slow Liberty's 320 ps limit take a faster flavor.
# Its extraction read run 12's miss at 328.3 ps, as the sign-off did, so the margin is small.
SLEW_LIMIT_PS = 320
SLEW_MARGIN_PS = 3
$(STAMP_DIR)/eco: $(RESULTS_DIR)/6_final.gds FORCE
	$(call content_stamp,$(RESULTS_DIR)/6_final.def flow/eco.tcl flow/eco_slew.tcl flow/eco_swap.tcl flow/config.mk flow/libraries.mk $(CONSTRAINTS))

# Repair hold in the scan modes first, whose port and reset paths the layout constraints do not time, then the layout
# constraints, and finish with the slew pass, whose flavor swaps keep every wire. The scan passes time the layout constraints
# beside their own, so that their hold buffers spend no functional setup.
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
	for kind in odb def v spef; do cp $(RESULTS_DIR)/7_eco_swap.$$kind $(RESULTS_DIR)/7_eco.$$kind; done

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

# Tenant-hold ECO of release 1.1: the frozen 1.0 RTL, bench and model with eco/tenant_hold.patch applied, in a copy.
# The copy is synthesized for equivalence and simulation only; the layout change is the ECO stage on the 1.0 database.
HOLD_DIR = build/hold
HOLD_SRC = $(HOLD_DIR)/src
HOLD_PATCH = eco/tenant_hold.patch
HOLD_DESIGN = $(HOLD_SRC)/design.json
HOLD_SYNTH_DIR = $(HOLD_DIR)/synth
HOLD_SYNTH = $(HOLD_SYNTH_DIR)/synth.v
HOLD_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv) model/l2_ref_model.sv
HOLD_RTL_FILES := $(addprefix $(HOLD_SRC)/,$(RTL_FILES))
HOLD_STAMP_DIR = $(HOLD_DIR)/stamps

$(HOLD_STAMP_DIR)/sources: FORCE
	$(call content_stamp,$(HOLD_PATCH) $(HOLD_SOURCES) scripts/hold_design.py)

$(HOLD_DESIGN): $(HOLD_STAMP_DIR)/sources
	rm -rf $(HOLD_SRC)
	@mkdir -p $(HOLD_SRC)
	cp -r rtl tb model design.json $(HOLD_SRC)/
	patch -p1 -s -d $(HOLD_SRC) < $(HOLD_PATCH)
	python3 scripts/hold_design.py $@ --root $(HOLD_SRC)

hold-sources: $(HOLD_DESIGN)

$(HOLD_STAMP_DIR)/synth: $(HOLD_DESIGN) FORCE
	$(call content_stamp,$(HOLD_RTL_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/libraries.mk,$(FLOW_DONT_USE))

$(HOLD_SYNTH): SYNTH_DIR = $(HOLD_SYNTH_DIR)
$(HOLD_SYNTH): RTL_FILES = $(HOLD_RTL_FILES)
$(HOLD_SYNTH): $(HOLD_STAMP_DIR)/synth
	@mkdir -p $(HOLD_SYNTH_DIR)
	@echo "synthesis of the tenant-hold copy"
	$(synthesize)

hold-synth: $(HOLD_SYNTH)

# Tenant-hold ECO stage on the routed 1.0 database. The plan finds, by simulating both netlists, the nets of the 1.0
# netlist that take the change, and where the hold bits join the scan chains; the edit adds and places the cells,
# rewires and routes the touched nets. The 1.0 ECO's passes then repair setup, hold and slew on the result.
HOLD_LAYOUT = $(HOLD_DIR)/layout
HOLD_FINAL = $(HOLD_LAYOUT)/hold
HOLD_PLAN = $(HOLD_LAYOUT)/plan
HOLD_LOG_DIR = $(HOLD_LAYOUT)/logs

$(HOLD_STAMP_DIR)/plan: $(FINAL_DEF) $(HOLD_SYNTH) FORCE
	$(call content_stamp,$(FINAL_DEF) $(FINAL_NETLIST) $(RESULTS_DIR)/scan_chains.json $(HOLD_SYNTH) $(HOLD_SRC)/rtl/ainslie_l2.sv \
	  scripts/eco_hold_plan.py scripts/netlist_sim.py flow/libraries.mk)

$(HOLD_PLAN).tcl: $(HOLD_STAMP_DIR)/plan
	@mkdir -p $(HOLD_LOG_DIR)
	python3 scripts/eco_hold_plan.py --netlist $(FINAL_NETLIST) --reference $(HOLD_SYNTH) --def $(FINAL_DEF) \
	  --chains $(RESULTS_DIR)/scan_chains.json --libs $(SLOW_STD_LIBS) --top-rtl $(HOLD_SRC)/rtl/ainslie_l2.sv \
	  --out $(HOLD_PLAN).json --tcl-out $(HOLD_PLAN).tcl --chains-out $(HOLD_LAYOUT)/scan_chains.json \
	  > $(HOLD_LOG_DIR)/plan.log 2>&1 || { tail -20 $(HOLD_LOG_DIR)/plan.log; exit 1; }
	@grep "^eco plan:" $(HOLD_LOG_DIR)/plan.log | grep -v "nets searched\|goes into"

$(HOLD_STAMP_DIR)/eco: $(HOLD_PLAN).tcl FORCE
	$(call content_stamp,$(HOLD_PLAN).tcl $(RESULTS_DIR)/7_eco.odb flow/eco_hold.tcl flow/eco.tcl flow/eco_slew.tcl flow/eco_swap.tcl \
	  flow/config.mk flow/libraries.mk $(CONSTRAINTS))

$(HOLD_FINAL).def: $(HOLD_STAMP_DIR)/eco
	@mkdir -p $(HOLD_LOG_DIR)
	ECO_IN=$(RESULTS_DIR)/7_eco.odb ECO_OUT=$(HOLD_LAYOUT)/hold_edit ECO_SDC=constraints/func.sdc ECO_PLAN=$(HOLD_PLAN).tcl \
	  FLOW_LEFS="$(FLOW_LEFS)" SLOW_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  SETRC_TCL=$(ASAP7_DIR)/setRC.tcl FILL_CELLS="$(FILL_CELL_NAMES)" \
	  $(PNR) -threads 8 flow/eco_hold.tcl > $(HOLD_LOG_DIR)/edit.log 2>&1 || { tail -30 $(HOLD_LOG_DIR)/edit.log; exit 1; }
	@grep "^eco hold:" $(HOLD_LOG_DIR)/edit.log | grep -v " um from its aim"
	@input=$(HOLD_LAYOUT)/hold_edit.odb; for mode in $(ECO_MODES); do \
	  guard=constraints/flow.sdc; if [ $$mode = flow ]; then guard=; fi; \
	  ECO_IN=$$input ECO_OUT=$(HOLD_LAYOUT)/hold_$$mode ECO_SDC=constraints/$$mode.sdc ECO_GUARD_SDC=$$guard FLOW_LEFS="$(FLOW_LEFS)" \
	    SLOW_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_STD_LIBS) $(MACRO_LIBS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	    SETRC_TCL=$(ASAP7_DIR)/setRC.tcl FILL_CELLS="$(FILL_CELL_NAMES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(PNR) -threads 8 flow/eco.tcl > $(HOLD_LOG_DIR)/$$mode.log 2>&1 || { tail -30 $(HOLD_LOG_DIR)/$$mode.log; exit 1; }; \
	  grep "^eco:" $(HOLD_LOG_DIR)/$$mode.log | sed "s/^eco:/eco $$mode:/"; \
	  input=$(HOLD_LAYOUT)/hold_$$mode.odb; \
	done
	SLEW_DEF=$(HOLD_LAYOUT)/hold_flow.def SLEW_SPEF=$(HOLD_LAYOUT)/hold_slew.spef SLEW_SDC=constraints/func.sdc \
	  SETRC_TCL=$(ASAP7_DIR)/setRC.tcl RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) SLEW_MARGIN_PS=$(SLEW_MARGIN_PS) SLEW_SWAPS=$(HOLD_LAYOUT)/hold_slew.swaps \
	  FLOW_LEFS="$(FLOW_LEFS)" SLOW_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" \
	  openroad -no_splash -no_init -threads 8 -exit flow/eco_slew.tcl > $(HOLD_LOG_DIR)/slew.log 2>&1 \
	  || { grep -v "^\[" $(HOLD_LOG_DIR)/slew.log | tail -30; exit 1; }
	@grep "^eco slew:" $(HOLD_LOG_DIR)/slew.log
	ECO_IN=$(HOLD_LAYOUT)/hold_flow.odb ECO_OUT=$(HOLD_LAYOUT)/hold_swap SLEW_SWAPS=$(HOLD_LAYOUT)/hold_slew.swaps \
	  FLOW_LEFS="$(FLOW_LEFS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR) -threads 8 flow/eco_swap.tcl > $(HOLD_LOG_DIR)/swap.log 2>&1 || { tail -30 $(HOLD_LOG_DIR)/swap.log; exit 1; }
	@grep "^eco swap:" $(HOLD_LOG_DIR)/swap.log
	for kind in odb def v spef; do cp $(HOLD_LAYOUT)/hold_swap.$$kind $(HOLD_FINAL).$$kind; done

# Stream a copy of the DEF placed in the 1.0 results folder, because the technology file finds its LEFs relative to
# the DEF; from another folder the stream loses the wires' vias with warnings only. Any warning but the stock DEF
# units note and the empty macros fails the stream.
HOLD_STREAM_DEF = $(RESULTS_DIR)/8_hold_stream.def
$(HOLD_FINAL).gds: $(HOLD_FINAL).def
	cp $(HOLD_FINAL).def $(HOLD_STREAM_DEF)
	cd $(RESULTS_DIR) && GDS_ALLOW_EMPTY="fake.*" KLAYOUT_CMD=$$(command -v klayout) $(FLOW_HOME)/scripts/klayout.sh -zz \
	  -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $(HOLD_STREAM_DEF)) -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(abspath $(HOLD_FINAL).gds) -rd tech_file=$(abspath $(FLOW_DIR))/objects/asap7/$(DESIGN_TOP)/base/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(abspath $(HOLD_LOG_DIR))/gds.log 2>&1 \
	  || { rm -f $(HOLD_STREAM_DEF); tail -20 $(abspath $(HOLD_LOG_DIR))/gds.log; exit 1; }
	rm -f $(HOLD_STREAM_DEF)
	@if grep -i "warning" $(HOLD_LOG_DIR)/gds.log | grep -v "Matches GDS_ALLOW_EMPTY" \
	  | grep -v "DEF UNITS does not match reader DBU"; then \
	  rm -f $@; echo "the GDS stream warned beyond the DEF units and the empty macros"; exit 1; fi

hold-eco: $(HOLD_FINAL).gds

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

# Early sign-off on the placed DEF
early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The release that make signoff, record and handoff serve: 1.1, the layout of the tenant-hold ECO on the 1.0 database
RELEASE_CONFIG = signoff/ainslie_l2_hold.toml
RELEASE_LIMITS = signoff/ainslie_l2_hold.limits.toml
RELEASE_NAME = ainslie_l2_hold
RELEASE_DESIGN = $(HOLD_DESIGN)
RELEASE_SYNTH = $(HOLD_SYNTH)
RELEASE_DEF = $(HOLD_FINAL).def
RELEASE_NETLIST = $(HOLD_FINAL).v
RELEASE_SPEF = $(HOLD_FINAL).spef
RELEASE_GDS = $(HOLD_FINAL).gds

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The same checks of the patched copy under the release's configuration
signoff-design-hold: $(HOLD_DESIGN)
	signoff run $(RELEASE_CONFIG) --only lock,design,bench

# Bump feeds for the drop analysis, from the final DEF's M9 straps
bumps: $(FINAL_DEF)
	python3 scripts/bumps.py $(FINAL_DEF) --out signoff/bumps.toml

# Whole sign-off from a clean checkout: the 1.0 flow to GDS with its ECO, the tenant-hold ECO stage on that database,
# every check of the release's configuration on the all-miss workload, power and drop on the shift workload, then the
# project's own checks on the release's layout. The whole sign-off runs in the background, since the shift-power
# variant (its own output folder) and the own checks read only the flow's results; their output goes to
# signoff_side.log, which is printed once the sign-off has ended. Each step runs on its own line, so that make -n only
# prints the sign-off runs. SIGNOFF_FLAGS=--release runs the release bars (see record below).
SHIFT_POWER = -D variant=-shift -D power_mode=shift -D power_run=test=shift_power \
  -D power_from=shift_window_start_ns -D power_to=shift_window_end_ns
SIGNOFF_FLAGS ?=
SIDE_LOG = $(FLOW_DIR)/signoff_side.log
RELEASE_CHECKS = CHECK_DEF=$(RELEASE_DEF) CHECK_NETLIST=$(RELEASE_NETLIST) ROUTED_DEF=$(RELEASE_DEF) ROUTED_SPEF=$(RELEASE_SPEF) \
  SCAN_CHAINS=$(RELEASE_CHAINS) TEST_NETLIST=$(RELEASE_NETLIST) TEST_DESIGN=$(RELEASE_DESIGN)
signoff: hold-eco hold-synth bumps
	@rm -f $(FLOW_DIR)/signoff.failed $(FLOW_DIR)/signoff.ended $(SIDE_LOG)
	{ signoff run $(RELEASE_CONFIG) $(SIGNOFF_FLAGS) || touch $(FLOW_DIR)/signoff.failed; touch $(FLOW_DIR)/signoff.ended; } &
	signoff run $(RELEASE_CONFIG) $(SHIFT_POWER) --only power,ir >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) --no-print-directory check-utilization >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) --no-print-directory check-utilization-eco check-scan-select check-slvt-share check-clock-skew check-xcheck check-scan-shift \
	  check-test-netlist check-scan-enable $(RELEASE_CHECKS) >> $(SIDE_LOG) 2>&1 || touch $(FLOW_DIR)/signoff.failed
	@while [ ! -e $(FLOW_DIR)/signoff.ended ]; do sleep 20; done
	@echo "== shift-power variant and own checks, run beside the sign-off ($(SIDE_LOG)) =="; cat $(SIDE_LOG)
	@test ! -e $(FLOW_DIR)/signoff.failed

# Renew the record (runs/signoff.csv) on the release's layout with the checks whose figures a layout change moves; the
# audit's figures (endpoints, exceptions) stay. A release run (SIGNOFF_FLAGS=--release) compares its figures with the
# record and cannot write it, so a release is make record, a commit of runs/signoff.csv, then make signoff. The goals
# of an ECO take their cell counts from frozen. A configuration with no rows yet needs the audit's figures too:
# make record RECORD_CHECKS=$(RECORD_CHECKS),sdc,constrained,exceptions (about an hour).
RECORD_CHECKS = bench,design,size,placement,frozen,routing,power,ir,slack,goals
record: hold-eco hold-synth bumps
	signoff run $(RELEASE_CONFIG) --record --only $(RECORD_CHECKS) --out build/signoff/record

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

# Continuous integration: every step runs in turn, a step on the placed design counts as failed when the flow failed,
# and the summary counts them
CI_STEPS = signoff-design signoff-design-hold place constraints-check equivalence early floorplan-check floorplan-check-bad check-scan-select \
  check-scan-select-bad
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

# Hand-off views for chip integration, from the release's layout. The final files are make variables: pointed at another
# database (RELEASE_DEF, RELEASE_NETLIST, RELEASE_SPEF and RELEASE_GDS together), the target takes it as it is and runs no flow.
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)_work
HANDOFF_JOBS = 4
HANDOFF_TIMEOUT = 20m
HANDOFF_CORNERS = ss tt ff
RELEASE_CHAINS = $(dir $(RELEASE_DEF))scan_chains.json
HANDOFF_FLOW = $(if $(filter $(HOLD_LAYOUT)/%,$(RELEASE_DEF)),$(RELEASE_GDS))
# The whole sign-off's own reports, which also time the core registers behind the group clock gates in capture
SIGNOFF_TIMING = build/signoff/$(RELEASE_NAME)/timing

# Sessions: the slow-corner timing of each mode first, since it writes that mode's SDC
HANDOFF_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),$(HANDOFF_DIR)/timing/$(mode)_$(corner).rpt))
HANDOFF_VIEWS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ainslie_l2_%.lib)
HANDOFF_CHECKS = $(MODES:%=$(HANDOFF_WORK)/%_sdc_check.log)
handoff_libs = $(if $(filter ss,$(1)),$(SLOW_STD_LIBS),$(if $(filter ff,$(1)),$(FAST_STD_LIBS),$(TYPICAL_STD_LIBS))) $(MACRO_LIBS)

# One OpenROAD session on one thread, bounded in time, with its own log: 1 name, 2 environment, 3 script
define handoff_session
	@echo "handoff: $(1) started"
	@start=$$(date +%s); \
	env $(2) FINAL_DEF=$(RELEASE_DEF) FINAL_SPEF=$(RELEASE_SPEF) HANDOFF_LEFS="$(FLOW_LEFS)" \
	  timeout $(HANDOFF_TIMEOUT) openroad -exit -no_init -threads 1 $(3) > $(HANDOFF_WORK)/$(1).log 2>&1; \
	status=$$?; took=$$(( $$(date +%s) - start )); echo "$(1) $$took s, exit $$status" >> $(HANDOFF_WORK)/times.txt; \
	if [ $$status -ne 0 ]; then grep -v STA-1212 $(HANDOFF_WORK)/$(1).log | tail -20; \
	  if [ $$status -eq 124 ]; then echo "handoff: $(1) ran out of its $(HANDOFF_TIMEOUT)"; fi; exit 1; fi; \
	echo "handoff: $(1) done in $$took s"
endef

handoff: $(HANDOFF_FLOW)
	@case "$(HANDOFF_DIR)" in build/?*) ;; *) echo "HANDOFF_DIR must lie under build/"; exit 1;; esac
	@for file in $(RELEASE_DEF) $(RELEASE_NETLIST) $(RELEASE_SPEF) $(RELEASE_GDS) $(RELEASE_CHAINS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@test $(words $(sort $(dir $(RELEASE_DEF) $(RELEASE_NETLIST) $(RELEASE_SPEF) $(RELEASE_GDS)))) -eq 1 \
	  || { echo "handoff: the final DEF, netlist, SPEF and GDS lie in different folders"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	cp $(RELEASE_GDS) $(HANDOFF_DIR)/ainslie_l2.gds
	cp $(RELEASE_NETLIST) $(HANDOFF_DIR)/ainslie_l2.v
	cp $(RELEASE_SPEF) $(HANDOFF_DIR)/ainslie_l2.spef
	cp $(RELEASE_CHAINS) $(HANDOFF_DIR)/scan_chains.json
	python3 scripts/pin_order.py $(RELEASE_DEF) --out $(HANDOFF_DIR)/ainslie_l2_pins.csv
	python3 scripts/boundary_register.py $(RELEASE_NETLIST) --lefs $(FLOW_LEFS) --out $(HANDOFF_DIR)/ainslie_l2_boundary.csv
	python3 scripts/test_description.py $(RELEASE_NETLIST) --design $(RELEASE_DESIGN) --chains $(RELEASE_CHAINS) --out $(HANDOFF_DIR)/test
	@for mode in $(MODES); do for corner in SS TT FF; do for report in setup hold; do \
	  source=$(SIGNOFF_TIMING)/$$mode/$$corner/$$report.rpt; \
	  test -s $$source || { echo "handoff: $$source is missing: run make signoff first"; exit 1; }; \
	  mkdir -p $(HANDOFF_DIR)/signoff_timing; cp $$source $(HANDOFF_DIR)/signoff_timing/$${mode}_$${corner}_$$report.rpt; \
	done; done; done
	@echo "copies, pin order and boundary register $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s" >> $(HANDOFF_WORK)/times.txt
	@# The drop runs of handoff-ir go beside the timing sessions, their output into a log that is printed after them
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sessions & sessions=$$!; \
	$(MAKE) --no-print-directory handoff-ir IR_LAYOUT=$(RELEASE_DEF:.def=) > $(HANDOFF_WORK)/ir.log 2>&1 || touch $(HANDOFF_WORK)/ir.failed; \
	wait $$sessions; status=$$?; echo "== drop reports ($(HANDOFF_WORK)/ir.log) =="; grep -E "^(PASS|FAIL|MISS)|ir_report: mode|SIGNOFF" $(HANDOFF_WORK)/ir.log; \
	exit $$status
	@test ! -e $(HANDOFF_WORK)/ir.failed || { tail -20 $(HANDOFF_WORK)/ir.log; echo "handoff: the drop reports failed"; exit 1; }
	python3 scripts/handoff_index.py $(HANDOFF_DIR) --database $(RELEASE_DEF) $(RELEASE_NETLIST) $(RELEASE_SPEF) $(RELEASE_GDS) $(RELEASE_CHAINS)
	@echo "handoff $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s" >> $(HANDOFF_WORK)/times.txt
	@cat $(HANDOFF_WORK)/times.txt
	@ls -R $(HANDOFF_DIR)

handoff-sessions: $(HANDOFF_REPORTS) $(MODES:%=$(HANDOFF_DIR)/%.sdc) $(HANDOFF_VIEWS) $(HANDOFF_DIR)/ainslie_l2.lef $(HANDOFF_CHECKS)

# Timing of one mode and corner; the slow-corner session also writes the mode's stand-alone SDC
$(HANDOFF_DIR)/timing/%.rpt:
	$(call handoff_session,timing_$*,HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)))" HANDOFF_REPORT=$@ \
	  HANDOFF_SDC=$(if $(filter ss,$(lastword $(subst _, ,$*))),$(HANDOFF_DIR)/$(firstword $(subst _, ,$*)).sdc),flow/handoff_timing.tcl)

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_DIR)/timing/%_ss.rpt
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

# Each SDC alone in a fresh session, timed against the session that wrote it
$(HANDOFF_WORK)/%_sdc_check.log: $(HANDOFF_DIR)/%.sdc
	$(call handoff_session,sdc_check_$*,CHECK_SDC=$< CHECK_REPORT=$(HANDOFF_DIR)/timing/$*_ss.rpt \
	  HANDOFF_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)",flow/handoff_sdc_check.tcl)
	@grep -h "^PASS handoff_sdc" $(HANDOFF_WORK)/sdc_check_$*.log > $@

# Timing view of one corner, in a session of its own, from the functional SDC; the abstract comes with the slow one
$(HANDOFF_DIR)/ainslie_l2_%.lib: $(HANDOFF_DIR)/func.sdc
	$(call handoff_session,view_$*,HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_SDC=$< \
	  HANDOFF_LIB_OUT=$@ HANDOFF_WORK=$(HANDOFF_WORK) $(if $(filter ss,$*),HANDOFF_LEF_OUT=$(HANDOFF_DIR)/ainslie_l2.lef),flow/handoff_views.tcl)

$(HANDOFF_DIR)/ainslie_l2.lef: $(HANDOFF_DIR)/ainslie_l2_ss.lib
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

# Show the hand-off checks failing on bad inputs: an SDC that sources a file, one with a proc, a boundary register
# whose RTL order the netlist contradicts, and, after make handoff, a copy of the hand-off without one drop report
handoff-checks-bad:
	$(call expect_failure,env CHECK_SDC=tests/cases/handoff_source.sdc openroad -exit -no_init -threads 1 flow/handoff_sdc_check.tcl,$(CHECKS_DIR)/handoff_source_bad.log,FAIL handoff_sdc: handoff_source.sdc: line 6: source is not an SDC command)
	$(call expect_failure,env CHECK_SDC=tests/cases/handoff_proc.sdc openroad -exit -no_init -threads 1 flow/handoff_sdc_check.tcl,$(CHECKS_DIR)/handoff_proc_bad.log,FAIL handoff_sdc: handoff_proc.sdc: line 6: proc is not an SDC command)
	$(call expect_failure,python3 scripts/boundary_register.py $(RELEASE_NETLIST) --top tests/cases/boundary_swapped.sv --lefs $(FLOW_LEFS),$(CHECKS_DIR)/boundary_swapped_bad.log,FAIL boundary_register: input cell 65 takes mem_req_credit in the RTL but dp_cmd_credit in the netlist)
	@test -s $(HANDOFF_DIR)/README.rst || { echo "handoff-checks-bad: run make handoff first"; exit 1; }
	rm -rf $(CHECKS_DIR)/handoff_index_bad
	cp -r $(HANDOFF_DIR) $(CHECKS_DIR)/handoff_index_bad
	rm $(CHECKS_DIR)/handoff_index_bad/ir/mbist.txt
	$(call expect_failure,python3 scripts/handoff_index.py $(CHECKS_DIR)/handoff_index_bad --database $(RELEASE_DEF),$(CHECKS_DIR)/handoff_index_bad.log,FAIL handoff_index: ir/mbist.txt is missing or empty)

# Static drop of every mode for the hand-off: power and drop of the shift, mbist and capture workloads, one sign-off
# run each, and of the all-miss workload, whose run of the whole sign-off is reused when it was made on this layout.
# Pointed at another layout (IR_LAYOUT without .def, with IR_SYNTH), the target takes it as it is and runs no flow.
# make handoff runs it beside its timing sessions; alone, it rewrites only build/handoff/ir.
IR_DIR = $(HANDOFF_DIR)/ir
IR_RUNS = build/handoff_ir
IR_LAYOUT = $(RELEASE_DEF:.def=)
IR_SYNTH = $(RELEASE_SYNTH)
IR_FUNC_RUN = build/signoff/$(RELEASE_NAME)
IR_JOBS = 3
IR_FLOW = $(if $(filter $(HOLD_LAYOUT)/%,$(IR_LAYOUT)),$(RELEASE_GDS))
IR_SIGNOFF = signoff run $(RELEASE_CONFIG) -D layout=$(IR_LAYOUT) -D synth=$(IR_SYNTH) -j $(IR_JOBS) --only power,ir

# The scan workloads leave the macros idle
IR_SHIFT = -D variant=-shift-idle -D macro_power=idle -D power_mode=shift -D power_run=test=shift_power \
  -D power_from=shift_window_start_ns -D power_to=shift_window_end_ns
IR_MBIST = -D variant=-mbist -D power_mode=mbist -D power_run=test=mbist \
  -D power_from=mbist_window_start_ns -D power_to=mbist_window_end_ns
IR_CAPTURE = -D variant=-capture -D macro_power=idle -D power_mode=capture -D power_run=test=shift_power \
  -D power_from=capture_window_start_ns -D power_to=capture_window_end_ns
IR_REPORT = python3 scripts/ir_report.py --limits $(RELEASE_LIMITS) --bumps signoff/bumps.toml \
  --design $(RELEASE_DESIGN)

# A failed run, a drop over the limit among them, stops no other run; the target fails after the report step
handoff-ir: $(IR_FLOW)
	@case "$(IR_DIR)" in build/?*) ;; *) echo "IR_DIR must lie under build/"; exit 1;; esac
	@for file in $(IR_LAYOUT).def $(IR_LAYOUT).gds $(IR_SYNTH); do \
	  test -s $$file || { echo "handoff-ir: $$file is missing"; exit 1; }; done
	rm -rf $(IR_DIR) $(IR_RUNS)
	@mkdir -p $(IR_RUNS)
	@layout=$$(sha256sum < $(IR_LAYOUT).def | cut -c1-64); \
	if test -s $(IR_FUNC_RUN)/ir/VSS.voltage.csv && grep -qF "\"$$layout\"" $(IR_FUNC_RUN)/report.json; then \
	  echo "handoff-ir: reusing the all-miss run $(IR_FUNC_RUN) of this layout"; echo $(IR_FUNC_RUN) > $(IR_RUNS)/func_run; \
	else \
	  echo "handoff-ir: no whole sign-off of this layout in $(IR_FUNC_RUN), so the all-miss workload runs too"; \
	  echo $(IR_RUNS)/func > $(IR_RUNS)/func_run; \
	fi
	@# The runs go side by side, each with its own log, whose last lines are printed once all have ended
	{ test $$(cat $(IR_RUNS)/func_run) != $(IR_RUNS)/func || $(IR_SIGNOFF) --out $(IR_RUNS)/func > $(IR_RUNS)/func.log 2>&1 || touch $(IR_RUNS)/failed; } & \
	{ $(IR_SIGNOFF) $(IR_SHIFT) --out $(IR_RUNS)/shift > $(IR_RUNS)/shift.log 2>&1 || touch $(IR_RUNS)/failed; } & \
	{ $(IR_SIGNOFF) $(IR_MBIST) --out $(IR_RUNS)/mbist > $(IR_RUNS)/mbist.log 2>&1 || touch $(IR_RUNS)/failed; } & \
	{ $(IR_SIGNOFF) $(IR_CAPTURE) --out $(IR_RUNS)/capture > $(IR_RUNS)/capture.log 2>&1 || touch $(IR_RUNS)/failed; } & \
	wait
	@for run in func shift mbist capture; do test -e $(IR_RUNS)/$$run.log || continue; \
	  echo "== $(IR_RUNS)/$$run.log"; tail -4 $(IR_RUNS)/$$run.log; done
	$(IR_REPORT) --def $(IR_LAYOUT).def --out $(IR_DIR) func=$$(cat $(IR_RUNS)/func_run) shift=$(IR_RUNS)/shift \
	  mbist=$(IR_RUNS)/mbist capture=$(IR_RUNS)/capture
	@test ! -e $(IR_RUNS)/failed || { echo "handoff-ir: a sign-off run failed; its report above says which"; exit 1; }

# Show the drop reports refusing an unparsable pin voltage and a missing run, and listing a rail over the limit
handoff-ir-bad:
	$(call expect_failure,$(IR_REPORT) --def tests/cases/ir_small.def --out $(CHECKS_DIR)/ir_report_bad capture=tests/cases/ir_bad_run,$(CHECKS_DIR)/ir_report_bad.log,FAIL ir_report: tests/cases/ir_bad_run/ir/VSS.voltage.csv line 4)
	$(call expect_failure,$(IR_REPORT) --def tests/cases/ir_small.def --out $(CHECKS_DIR)/ir_report_missing capture=tests/cases/ir_missing_run,$(CHECKS_DIR)/ir_report_missing.log,FAIL ir_report: tests/cases/ir_missing_run/report.json is missing)
	$(call expect_failure,$(IR_REPORT) --def tests/cases/ir_small.def --out $(CHECKS_DIR)/ir_report_over capture=tests/cases/ir_over_run,$(CHECKS_DIR)/ir_report_over.log,MISS ir_report: over the limit of 2.4%: capture VDD)
	@test -s $(CHECKS_DIR)/ir_report_over/capture.txt || { echo "the rail over the limit left no report"; exit 1; }

# Murphi models, outside CI
model:
	$(MAKE) -C formal

FORCE:
