# Ainslie-L2 tools

# Place and route runs the OpenROAD flow on laypnr
OPENROAD_EXE = $(or $(shell command -v laypnr),$(error laypnr is not installed))
PNR = $(OPENROAD_EXE) -exit

# Synthesis: tools/synth.tcl on gatesyn, slow corner, three flavors, macros last
SYNTH_NETLIST_FILES = $(SYNTH_DIR)/synth.v
define synthesize
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
	SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_STD_LIBS="$(SLOW_STD_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
endef

# Equivalence: the placed netlist against the RTL, on eqcheck; it refuses symbolic links and inputs in its own folder
EQUIVALENCE_JOB = tools/equivalence.yaml
define prove_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_STD_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port test_so \
	  --findings $(EQUIVALENCE_DIR)/in/ref.found -o $(EQUIVALENCE_DIR)/in/ref.v -I rtl $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/ref.found; then \
	  echo "the RTL leaves values open (in/ref.found), so an x of the reference may take any value: golden_x dont_care"; \
	  golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_STD_LIBS) $(MACRO_LIBS),$(lib),)|; s|,]|]|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; echo "equivalence exit $$status"; test $$status -eq 0
endef

# Versions as each tool prints them
tool-versions:
	@gatesyn --version
	@laypnr -version 2>&1 | tail -1
	@poppy --version
	@eqcheck --version
