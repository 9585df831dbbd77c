# Ainslie-L2 hand-off views and drop reports, included by the Makefile after the release's files are named

# Hand-off views for chip integration, from the release's layout. The final files are make variables: pointed at another
# database (RELEASE_DEF, RELEASE_NETLIST and RELEASE_GDS together), the target takes it as it is and runs no flow.
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)_work
HANDOFF_JOBS = 4
HANDOFF_TIMEOUT = 20m
HANDOFF_CORNERS = ss tt ff
RELEASE_CHAINS = $(dir $(RELEASE_DEF))scan_chains.json
HANDOFF_FLOW = $(if $(filter $(RESULTS_DIR)/%,$(RELEASE_DEF)),$(RELEASE_GDS))

# The whole sign-off of the release: its report, its worst paths, and its own extraction of the final layout, which
# make handoff-spef copies beside the final DEF. SIGNOFF_DEF is the final DEF's name among the report's inputs.
SIGNOFF_RUN = build/signoff/$(RELEASE_NAME)
SIGNOFF_TIMING = $(SIGNOFF_RUN)/timing
SIGNOFF_REPORT = $(SIGNOFF_RUN)/report.json
SIGNOFF_DEF = $(RELEASE_DEF)
HANDOFF_SPEF = $(RELEASE_DEF:.def=.signoff.spef)
HANDOFF_SPEF_CHECK = python3 scripts/handoff_spef.py --run $(SIGNOFF_RUN) --def $(RELEASE_DEF) --name $(SIGNOFF_DEF) \
  --out $(HANDOFF_SPEF)

# Sessions: the slow-corner timing of each mode first, since it writes that mode's SDC
HANDOFF_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),$(HANDOFF_DIR)/timing/$(mode)_$(corner).rpt))
HANDOFF_VIEWS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ainslie_l2_%.lib)
HANDOFF_CHECKS = $(MODES:%=$(HANDOFF_WORK)/%_sdc_check.log)
handoff_libs = $(if $(filter ss,$(1)),$(SLOW_STD_LIBS),$(if $(filter ff,$(1)),$(FAST_STD_LIBS),$(TYPICAL_STD_LIBS))) $(MACRO_LIBS)

# One OpenROAD session on one thread, bounded in time, with its own log: 1 name, 2 environment, 3 script
define handoff_session
	@echo "handoff: $(1) started"
	@start=$$(date +%s); \
	env $(2) FINAL_DEF=$(RELEASE_DEF) FINAL_SPEF=$(HANDOFF_SPEF) HANDOFF_LEFS="$(FLOW_LEFS)" \
	  timeout $(HANDOFF_TIMEOUT) openroad -exit -no_init -threads 1 $(3) > $(HANDOFF_WORK)/$(1).log 2>&1; \
	status=$$?; took=$$(( $$(date +%s) - start )); echo "$(1) $$took s, exit $$status" >> $(HANDOFF_WORK)/times.txt; \
	if [ $$status -ne 0 ]; then grep -v STA-1212 $(HANDOFF_WORK)/$(1).log | tail -20; \
	  if [ $$status -eq 124 ]; then echo "handoff: $(1) ran out of its $(HANDOFF_TIMEOUT)"; fi; exit 1; fi; \
	echo "handoff: $(1) done in $$took s"
endef

handoff: $(HANDOFF_FLOW)
	@case "$(HANDOFF_DIR)" in build/?*) ;; *) echo "HANDOFF_DIR must lie under build/"; exit 1;; esac
	@for file in $(RELEASE_DEF) $(RELEASE_NETLIST) $(RELEASE_GDS) $(RELEASE_CHAINS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@test $(words $(sort $(dir $(RELEASE_DEF) $(RELEASE_NETLIST) $(RELEASE_GDS)))) -eq 1 \
	  || { echo "handoff: the final DEF, netlist and GDS lie in different folders"; exit 1; }
	$(HANDOFF_SPEF_CHECK) --verify
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	cp $(RELEASE_GDS) $(HANDOFF_DIR)/ainslie_l2.gds
	cp $(RELEASE_NETLIST) $(HANDOFF_DIR)/ainslie_l2.v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/ainslie_l2.spef
	cp $(RELEASE_CHAINS) $(HANDOFF_DIR)/scan_chains.json
	python3 scripts/pin_order.py $(RELEASE_DEF) --out $(HANDOFF_DIR)/ainslie_l2_pins.csv
	python3 scripts/boundary_register.py $(RELEASE_NETLIST) --lefs $(FLOW_LEFS) --out $(HANDOFF_DIR)/ainslie_l2_boundary.csv
	python3 scripts/test_description.py $(RELEASE_NETLIST) --design $(RELEASE_DESIGN) --chains $(RELEASE_CHAINS) --out $(HANDOFF_DIR)/test \
	  $(if $(RELEASE_SPARE_MAP),--spare-map $(RELEASE_SPARE_MAP))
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
	python3 scripts/handoff_slack.py $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) --out $(HANDOFF_DIR)/timing/signoff_slack.csv
	@test ! -e $(HANDOFF_WORK)/ir.failed || { tail -20 $(HANDOFF_WORK)/ir.log; echo "handoff: the drop reports failed"; exit 1; }
	$(if $(HANDOFF_BASE_DEF),$(handoff_eco))
	python3 scripts/handoff_index.py $(HANDOFF_DIR) --database $(RELEASE_DEF) $(RELEASE_NETLIST) $(HANDOFF_SPEF) $(RELEASE_GDS) \
	  $(RELEASE_CHAINS) $(SIGNOFF_REPORT)
	@echo "handoff $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s" >> $(HANDOFF_WORK)/times.txt
	@cat $(HANDOFF_WORK)/times.txt
	@ls -R $(HANDOFF_DIR)

# A metal-only revision against its base release: the abstract view and pin file of the base's final DEF, written
# the same way, compared with the delivered ones; the changed masks, the change list and the used spare cells; the
# spare clusters by scan group region
define handoff_eco
	@mkdir -p $(HANDOFF_DIR)/eco
	ABSTRACT_LEFS="$(FLOW_LEFS)" ABSTRACT_DEF=$(HANDOFF_BASE_DEF) ABSTRACT_LEF_OUT=$(HANDOFF_WORK)/base.lef \
	  openroad -exit -no_init -threads 1 flow/abstract_view.tcl > $(HANDOFF_WORK)/base_abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/base_abstract.log; exit 1; }
	python3 scripts/pin_order.py $(HANDOFF_BASE_DEF) --out $(HANDOFF_WORK)/base_pins.csv
	cp $(HANDOFF_ECO_FILES) $(HANDOFF_DIR)/eco/
	python3 scripts/handoff_eco.py --lef $(HANDOFF_DIR)/ainslie_l2.lef --base-lef $(HANDOFF_WORK)/base.lef \
	  --pins $(HANDOFF_DIR)/ainslie_l2_pins.csv --base-pins $(HANDOFF_WORK)/base_pins.csv --def $(RELEASE_DEF) \
	  --chains $(RELEASE_CHAINS) --spare-map $(RELEASE_SPARE_MAP) --base $(HANDOFF_BASE) --out $(HANDOFF_DIR)/eco
endef

# Copy the sign-off's own extraction of the final layout beside the final DEF, once the whole sign-off has ended. The
# copy is refused unless the sign-off report's hash of the DEF is that of the DEF beside which it goes, and make handoff
# checks both again. Its three corners read one extraction, since the kit has one set of RC rules.
.PHONY: handoff-spef
handoff-spef:
	$(HANDOFF_SPEF_CHECK)

handoff-sessions: $(HANDOFF_REPORTS) $(MODES:%=$(HANDOFF_DIR)/%.sdc) $(HANDOFF_VIEWS) $(HANDOFF_DIR)/ainslie_l2.lef $(HANDOFF_CHECKS)

# Timing of one mode and corner; the slow-corner session also writes the mode's stand-alone SDC
$(HANDOFF_DIR)/timing/%.rpt:
	$(call handoff_session,timing_$*,HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)))" HANDOFF_REPORT=$@ HANDOFF_NEW_PATHS="$(HANDOFF_NEW_PATHS)" \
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

# Show the hand-off checks failing on bad inputs: an SDC that sources a file, one with a proc, one that holds the group
# clock gates' enables on the release's layout, a sign-off run that read another DEF, a copy of its extraction changed
# since, hand-off slacks away from the sign-off's with endpoints left unchecked, a capture report that times no path
# from test_se and one whose path from test_se into the phase counter misses hold, a boundary register whose RTL order
# the netlist contradicts, and, after make handoff, a copy of the hand-off without one drop report
HANDOFF_SPEF_BAD = $(CHECKS_DIR)/handoff_spef_bad
handoff-checks-bad:
	$(call expect_failure,env CHECK_SDC=tests/cases/handoff_source.sdc openroad -exit -no_init -threads 1 flow/handoff_sdc_check.tcl,$(CHECKS_DIR)/handoff_source_bad.log,FAIL handoff_sdc: handoff_source.sdc: line 6: source is not an SDC command)
	$(call expect_failure,env CHECK_SDC=tests/cases/handoff_proc.sdc openroad -exit -no_init -threads 1 flow/handoff_sdc_check.tcl,$(CHECKS_DIR)/handoff_proc_bad.log,FAIL handoff_sdc: handoff_proc.sdc: line 6: proc is not an SDC command)
	$(call expect_failure,env CHECK_SDC=tests/cases/handoff_capture_held.sdc FINAL_DEF=$(RELEASE_DEF) HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_LIBS="$(SLOW_STD_LIBS) $(MACRO_LIBS)" openroad -exit -no_init -threads 1 flow/handoff_sdc_check.tcl,$(CHECKS_DIR)/handoff_capture_held_bad.log,FAIL handoff_sdc: handoff_capture_held.sdc: endpoints without a check)
	rm -rf $(HANDOFF_SPEF_BAD)
	@mkdir -p $(HANDOFF_SPEF_BAD)/run/parasitics
	cp tests/cases/handoff_spef_signed.def tests/cases/handoff_spef_moved.def $(HANDOFF_SPEF_BAD)/
	cp tests/cases/handoff_spef_report.json $(HANDOFF_SPEF_BAD)/run/report.json
	@# A sign-off run of the small DEF: its report and the same parasitics at each corner
	for corner in SS TT FF; do printf '*SPEF "ieee 1481-1999"\n*DESIGN "spef_small"\n*DIVIDER /\n' \
	  > $(HANDOFF_SPEF_BAD)/run/parasitics/$$corner.spef; done
	python3 scripts/handoff_spef.py --run $(HANDOFF_SPEF_BAD)/run --def $(HANDOFF_SPEF_BAD)/handoff_spef_signed.def \
	  --name build/layout/final.def --out $(HANDOFF_SPEF_BAD)/handoff_spef_signed.signoff.spef
	$(call expect_failure,python3 scripts/handoff_spef.py --run $(HANDOFF_SPEF_BAD)/run --def $(HANDOFF_SPEF_BAD)/handoff_spef_moved.def --name build/layout/final.def --out $(HANDOFF_SPEF_BAD)/handoff_spef_moved.signoff.spef,$(HANDOFF_SPEF_BAD)/moved.log,FAIL handoff_spef: $(HANDOFF_SPEF_BAD)/handoff_spef_moved.def has sha256)
	@grep -qF "the sign-off in $(HANDOFF_SPEF_BAD)/run read build/layout/final.def with sha256" $(HANDOFF_SPEF_BAD)/moved.log \
	  || { echo "the moved DEF was refused for another reason"; exit 1; }
	@test ! -e $(HANDOFF_SPEF_BAD)/handoff_spef_moved.signoff.spef || { echo "the refused SPEF was copied"; exit 1; }
	echo "*END" >> $(HANDOFF_SPEF_BAD)/handoff_spef_signed.signoff.spef
	$(call expect_failure,python3 scripts/handoff_spef.py --verify --run $(HANDOFF_SPEF_BAD)/run --def $(HANDOFF_SPEF_BAD)/handoff_spef_signed.def --name build/layout/final.def --out $(HANDOFF_SPEF_BAD)/handoff_spef_signed.signoff.spef,$(HANDOFF_SPEF_BAD)/changed.log,FAIL handoff_spef: $(HANDOFF_SPEF_BAD)/handoff_spef_signed.signoff.spef has sha256)
	@grep -qF "run make handoff-spef" $(HANDOFF_SPEF_BAD)/changed.log || { echo "the changed copy was refused for another reason"; exit 1; }
	$(call expect_failure,python3 scripts/handoff_slack.py tests/cases/handoff_slack_off --report tests/cases/handoff_slack_off/report.json --out $(CHECKS_DIR)/handoff_slack_off.csv,$(CHECKS_DIR)/handoff_slack_off.log,FAIL handoff_slack: func at SS: setup +55.600 ps here)
	@grep -qF "FAIL handoff_slack: capture at SS: 20497 endpoints without a check" $(CHECKS_DIR)/handoff_slack_off.log \
	  || { cat $(CHECKS_DIR)/handoff_slack_off.log; echo "the unchecked capture endpoints were not refused"; exit 1; }
	$(call expect_messages,$(CHECKS_DIR)/handoff_slack_off.log,'FAIL handoff_slack: capture at TT: no path from test_se is timed' \
	  'FAIL handoff_slack: capture at FF: test_se into u_test_clocks.phase[1]$$_SDFF_PP0_/D misses hold by 14.000 ps')
	@! grep -qF "FAIL handoff_slack: capture at FF: hold" $(CHECKS_DIR)/handoff_slack_off.log \
	  || { echo "the capture hold with test_se free was compared with the sign-off's"; exit 1; }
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
IR_FUNC_RUN = $(SIGNOFF_RUN)
IR_JOBS = 3
IR_FLOW = $(if $(filter $(RESULTS_DIR)/%,$(IR_LAYOUT)),$(RELEASE_GDS))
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
