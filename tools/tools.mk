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

# Named compare points on eqcheck: each listed register is brought out as an output of the RTL reference and of a
# copy of the final netlist, and the whole netlist is proved against the RTL. Only exit 0 with every output compared
# passes. The checker's report is read here into result.json, which scripts/rtl_points.py judges point by point.
RTL_POINTS_JOB = tools/rtl_points.yaml
define prove_rtl_points
	rm -rf $(RTL_POINTS_DIR)
	mkdir -p $(RTL_POINTS_DIR)/in $(RTL_POINTS_DIR)/work
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_STD_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port test_so \
	  --findings $(RTL_POINTS_DIR)/work/ref.found -o $(RTL_POINTS_DIR)/work/ref.v -I $(RTL_POINTS_INCLUDE) $(RTL_POINTS_RTL) \
	  > $(RTL_POINTS_DIR)/work/ref.log 2>&1 || { tail -20 $(RTL_POINTS_DIR)/work/ref.log; exit 1; }
	python3 scripts/rtl_points.py probe --points $(RTL_POINTS_LIST) --top $(DESIGN_TOP) \
	  --reference $(RTL_POINTS_DIR)/work/ref.v --netlist $(RTL_POINTS_NETLIST) --remove-output test_so \
	  --reference-out $(RTL_POINTS_DIR)/in/ref.v --netlist-out $(RTL_POINTS_DIR)/in/net.v --ports $(RTL_POINTS_DIR)/ports.json
	cp $(RTL_POINTS_DIR)/work/ref.v.boxes $(RTL_POINTS_DIR)/in/ref.v.boxes
	cp -r $(RTL_POINTS_STAGES) $(RTL_POINTS_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_STD_LIBS) $(MACRO_LIBS),$(lib),)|; s|,]|]|' $(RTL_POINTS_JOB) > $(RTL_POINTS_DIR)/job.yaml
	cd $$(realpath $(RTL_POINTS_DIR)) && { eqcheck --config job.yaml 2>&1; echo $$? > exit; } | tee eqcheck.log | cut -c1-400
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); d = r.get("diagnosis") or {}; \
	  json.dump({"exit": int(sys.argv[2]), "status": r["verdict"], "reason": r["why"], "assumes": r.get("assumes"), \
	    "details": [x["code"] + ": " + x["detail"] for x in r["reasons"]], \
	    "budget": r.get("budget"), "budgets": r.get("budgets"), "search": r.get("hints"), \
	    "outputs_compared": (r.get("counted") or {}).get("outputs_compared"), \
	    "differing": [x[side] for x in r["comparison"]["differences"] for side in ("golden", "candidate")], \
	    "open": [str(o) for reason in r["reasons"] for o in reason["objects"]] + [str(o) for o in d.get("open", [])], \
	    "undecided": d.get("undecided"), "notes": d.get("notes"), "suspects": [s["cell"] for s in d.get("suspects", [])][:8], \
	    "wall_s": r["resources"]["wall_s"], "rss_mb": r["resources"]["peak_rss_mb"]}, sys.stdout, indent=1)' \
	  $(RTL_POINTS_DIR)/report.json $$(cat $(RTL_POINTS_DIR)/exit) > $(RTL_POINTS_DIR)/result.json \
	  || { echo "FAIL rtl_points: no report from eqcheck (exit $$(cat $(RTL_POINTS_DIR)/exit))"; exit 1; }
	python3 scripts/rtl_points.py judge --ports $(RTL_POINTS_DIR)/ports.json --result $(RTL_POINTS_DIR)/result.json
endef
