# Ainslie-L2 own checks

CHECKS_DIR = build/checks
RESULTS_DIR ?= build/flow/results/asap7/ainslie_l2/base
PLACED_DEF ?= $(RESULTS_DIR)/placed.def
PLACED_NETLIST ?= $(RESULTS_DIR)/placed.v

# Inputs of the checks: the latest layout and netlist that the flow has written
CHECK_DEF ?= $(PLACED_DEF)
CHECK_NETLIST ?= $(PLACED_NETLIST)
ROUTED_DEF ?= $(RESULTS_DIR)/6_final.def
ROUTED_SPEF ?= $(RESULTS_DIR)/6_final.spef
SCAN_CHAINS ?= $(RESULTS_DIR)/scan_chains.json
TEST_NETLIST ?= $(RESULTS_DIR)/7_eco.v
TEST_CHAINS ?= $(SCAN_CHAINS)
TEST_DESIGN ?= design.json
TEST_DESCRIPTION_DIR ?= build/handoff/test
# Used spare cells of the release under check (eco/spares_release_*.txt); left empty, no map is read
SPARE_MAP ?=
SPARE_MAP_OPTION = $(if $(SPARE_MAP),--spare-map $(SPARE_MAP))
SKEW_MODES = func shift capture mbist
SKEW_CORNER_LIBS ?= $(SLOW_STD_LIBS) $(MACRO_LIBS)
CASE_LIBS = $(foreach lib,$(SLOW_STD_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))
CASE_LEFS = $(foreach lef,$(FLOW_LEFS),$(if $(findstring _tech_,$(lef))$(findstring _28_R_,$(lef)),$(lef)))

.PHONY: checks checks-bad check-slvt-share check-slvt-share-bad check-utilization check-utilization-bad check-utilization-eco \
  check-utilization-eco-bad \
  check-clock-skew check-clock-skew-bad check-xcheck check-xcheck-bad check-scan-shift check-scan-shift-small \
  check-scan-shift-bad test-description test-description-bad check-test-netlist check-test-netlist-bad check-scan-select check-scan-select-bad \
  test-description-map-bad check-test-netlist-map-bad

checks: check-scan-select check-slvt-share check-utilization check-clock-skew check-xcheck check-scan-shift check-test-netlist \
  check-spare-cells check-reset-crossing

checks-bad: check-scan-select-bad check-slvt-share-bad check-utilization-bad check-utilization-eco-bad check-scan-enable-bad check-clock-skew-bad check-xcheck-bad check-scan-shift-bad \
  test-description-bad handoff-ir-bad check-spare-cells-bad check-spare-cells-map-bad test-description-map-bad \
  check-test-netlist-map-bad check-reset-crossing-bad

# Pass only when the check fails on a bad input, with the expected message: 1 command, 2 log, 3 message
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed a bad input"; exit 1; fi
	@grep -qF "$(3)" $(2) || { cat $(2); echo "the check failed, but not with: $(3)"; exit 1; }
	@echo "refused as expected: $(3)"
endef

# Pass only when a log holds every message: 1 log, 2 messages, each in single quotes
comma := ,
define expect_messages
	@for message in $(2); do grep -qF "$$message" $(1) || { cat $(1); echo "not refused: $$message"; exit 1; }; done
endef

# Scan cells store SI with SE at 1, which the shift constraints rely on
check-scan-select:
	python3 scripts/scan_select.py $(foreach lib,$(SLOW_STD_LIBS) $(FAST_STD_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))

check-scan-select-bad:
	$(call expect_failure,python3 scripts/scan_select.py tests/cases/scan_cell_leaky.lib,$(CHECKS_DIR)/scan_select_bad.log,FAIL scan_select: SDFH_LEAKY: with SE = 1 the next state depends on D)

# SLVT share
check-slvt-share:
	python3 scripts/slvt_share.py $(CHECK_DEF)

check-slvt-share-bad:
	$(call expect_failure,python3 scripts/slvt_share.py tests/cases/slvt_heavy.v,$(CHECKS_DIR)/slvt_share_bad.log,FAIL slvt_share: 4 of 10 standard cells are SLVT)

# Utilization and aspect ratio
check-utilization:
	python3 scripts/utilization.py $(CHECK_DEF) --lefs $(FLOW_LEFS)

check-utilization-bad:
	$(call expect_failure,python3 scripts/utilization.py tests/cases/utilization_square.def --lefs $(FLOW_LEFS),$(CHECKS_DIR)/utilization_bad.log,FAIL utilization: aspect ratio 1.000)
	@grep -qF "FAIL utilization: 2.70% of the core" $(CHECKS_DIR)/utilization_bad.log || { echo "utilization of the bad case not refused"; exit 1; }

# An ECO's layout keeps the core of the database it started from and moves utilization by at most 0.1 point
ECO_START_DEF ?= $(RESULTS_DIR)/7_eco.def
check-utilization-eco:
	python3 scripts/utilization.py $(CHECK_DEF) --lefs $(FLOW_LEFS) --eco-start $(ECO_START_DEF)

check-utilization-eco-bad:
	$(call expect_failure,python3 scripts/utilization.py tests/cases/utilization_square.def --lefs $(FLOW_LEFS) --eco-start tests/cases/utilization_square_start.def,$(CHECKS_DIR)/utilization_eco_bad.log,FAIL utilization: +1.200 points from the ECO's start)

# Group clock tree balance, every mode at the slow corner. Capture frees test_se for the timer,
# and shift has one group on each clock, so it only prints its trees.
check-clock-skew:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in $(SKEW_MODES); do \
	  balanced=1; free=""; \
	  if [ $$mode = shift ]; then balanced=0; fi; \
	  if [ $$mode = capture ]; then free=test_se; fi; \
	  echo "clock skew in mode $$mode"; \
	  SKEW_MODE=$$mode SKEW_SDC=constraints/$$mode.sdc SKEW_EXPECT_BALANCED=$$balanced SKEW_FREE_PORTS="$$free" \
	    SKEW_DEF=$(ROUTED_DEF) SKEW_SPEF=$(ROUTED_SPEF) SKEW_LEFS="$(FLOW_LEFS)" SKEW_LIBS="$(SKEW_CORNER_LIBS)" \
	    openroad -exit -no_init -threads 4 scripts/clock_skew.tcl > $(CHECKS_DIR)/clock_skew_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|clock_skew:)|Error" $(CHECKS_DIR)/clock_skew_$$mode.log; \
	done; test $$status -eq 0

check-clock-skew-bad:
	@mkdir -p $(CHECKS_DIR)/clock_skew_bad
	CASE_LEFS="$(CASE_LEFS)" CASE_LIBS="$(CASE_LIBS)" CASE_DEF=$(CHECKS_DIR)/clock_skew_bad/skew_groups.def \
	  CASE_SPEF=$(CHECKS_DIR)/clock_skew_bad/skew_groups.spef \
	  openroad -exit -no_init -threads 4 tests/cases/skew_groups_layout.tcl > $(CHECKS_DIR)/clock_skew_bad/layout.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/clock_skew_bad/layout.log; exit 1; }
	$(call expect_failure,env SKEW_MODE=capture SKEW_SDC=tests/cases/skew_groups.sdc SKEW_LEFS="$(CASE_LEFS)" SKEW_LIBS="$(CASE_LIBS)" SKEW_DEF=$(CHECKS_DIR)/clock_skew_bad/skew_groups.def SKEW_SPEF=$(CHECKS_DIR)/clock_skew_bad/skew_groups.spef openroad -exit -no_init -threads 4 scripts/clock_skew.tcl,$(CHECKS_DIR)/clock_skew_bad/check.log,FAIL clock_skew: test_clk in capture: group tree means spread over)

# Control outputs known after reset
check-xcheck:
	python3 scripts/xcheck.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

check-xcheck-bad:
	$(call expect_failure,python3 scripts/xcheck.py tests/cases/xcheck_unreset.v --work $(CHECKS_DIR)/xcheck_bad,$(CHECKS_DIR)/xcheck_bad.log,mem_fill_credit is 0x)

# Scan shift through every chain
check-scan-shift:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_shift

check-scan-shift-small:
	python3 scripts/scan_shift.py tests/cases/scan_small.v --chains tests/cases/scan_small.json --expect-chains 4 \
	  --work $(CHECKS_DIR)/scan_shift_small

check-scan-shift-bad:
	$(call expect_failure,python3 scripts/scan_shift.py tests/cases/scan_broken.v --chains tests/cases/scan_small.json --expect-chains 4 --work $(CHECKS_DIR)/scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad.log,FAIL: the pattern never reaches test_so[4])

# Test description for the test team: wrapper, boundary, chains and shift timing
test-description:
	python3 scripts/test_description.py $(TEST_NETLIST) --design $(TEST_DESIGN) --chains $(TEST_CHAINS) --out $(TEST_DESCRIPTION_DIR) $(SPARE_MAP_OPTION)

test-description-bad:
	$(call expect_failure,python3 scripts/test_description.py tests/cases/description_short.v --chains tests/cases/description_short.json --out $(CHECKS_DIR)/test_description_bad,$(CHECKS_DIR)/test_description_bad.log,inconsistencies between the netlist)
	@grep -qF "the netlist has 2 input boundary cells, the RTL has 136" $(CHECKS_DIR)/test_description_bad.log \
	  || { echo "the short boundary was not refused"; exit 1; }
	@grep -qF "register u_chain.cell_5\$$_DFF_P_ is not in the netlist" $(CHECKS_DIR)/test_description_bad.log \
	  || { echo "the missing chain register was not refused"; exit 1; }

# A bad spare map on the final netlist: every entry of tests/cases/spare_map_bad.txt is wrong
test-description-map-bad:
	$(call expect_failure,python3 scripts/test_description.py $(TEST_NETLIST) --design $(TEST_DESIGN) --chains $(TEST_CHAINS) --out $(CHECKS_DIR)/test_description_map_bad --spare-map tests/cases/spare_map_bad.txt,$(CHECKS_DIR)/test_description_map_bad.log,FAIL test_description: spare map tests/cases/spare_map_bad.txt line 14: spare_0_flop_1 is a spare flop)
	$(call expect_messages,$(CHECKS_DIR)/test_description_map_bad.log,'line 8: expected INSTANCE' \
	  'of spare_0_inv_1 is neither register nor gate' 'line 12: u_registers.hits[5][13]$$_SDFFE_PP0P_ is not a spare cell' \
	  'line 16: spare_0_nand2_0 is a nand2_0' 'line 18: spare_99_xor2 is not in the netlist' \
	  'line 20: spare_1_flop_0/D is still on the tie net' 'line 20: u_registers.hold_stall is no register of the RTL' \
	  'line 22: u_registers.hits[5][13] is scan cell' 'line 24: spare_1_flop_1 is mapped again' \
	  'line 26: u_registers.hits[5][13] is implemented by spare_1_flop_1 already')

# Wrapper instructions, scan through the wrapper and MBIST on the final netlist, from the ports.
# The bad case needs that netlist too: it injects a macro fault, one inverted capture and one cut chain.
check-test-netlist:
	python3 scripts/test_netlist.py $(TEST_NETLIST) --design $(TEST_DESIGN) --chains $(TEST_CHAINS) --work $(CHECKS_DIR)/test_netlist $(SPARE_MAP_OPTION)

check-test-netlist-bad:
	$(call expect_failure,python3 scripts/test_netlist.py $(TEST_NETLIST) --design $(TEST_DESIGN) --chains $(TEST_CHAINS) --faults tests/cases/test_netlist_faults.json --work $(CHECKS_DIR)/test_netlist_bad,$(CHECKS_DIR)/test_netlist_bad.log,FAIL ws_mbist: fail 0010000000)
	@grep -qF "FAIL wp_intest_shift: chain 4:" $(CHECKS_DIR)/test_netlist_bad.log \
	  || { echo "the cut chain 4 was not refused"; exit 1; }
	@grep -qF "captured bits differ from the RTL, such as u_registers.hits[5][13]" $(CHECKS_DIR)/test_netlist_bad.log \
	  || { echo "the inverted capture of u_registers.hits[5][13] was not refused"; exit 1; }

# Bad spare maps on the final netlist: one refused before simulation, and one whose register only the comparison
# can refuse, because the spare flop captures the 0 of its tied D where the RTL register captures 1
check-test-netlist-map-bad:
	$(call expect_failure,python3 scripts/test_netlist.py $(TEST_NETLIST) --design $(TEST_DESIGN) --chains $(TEST_CHAINS) --work $(CHECKS_DIR)/test_netlist_map_bad --spare-map tests/cases/spare_map_bad.txt,$(CHECKS_DIR)/test_netlist_map_bad.log,FAIL test_netlist: 10 problems in the spare map tests/cases/spare_map_bad.txt)
	$(call expect_messages,$(CHECKS_DIR)/test_netlist_map_bad.log,'line 14: spare_0_flop_1 is a spare flop' \
	  'line 16: spare_0_nand2_0 is a nand2_0' 'line 18: spare_99_xor2 is not in the netlist' \
	  'line 20: u_registers.hold_stall is no register of the reference RTL' 'line 22: u_registers.hits[5][13] is scan cell')
	$(call expect_failure,python3 scripts/test_netlist.py $(TEST_NETLIST) --design $(TEST_DESIGN) --chains $(TEST_CHAINS) --work $(CHECKS_DIR)/test_netlist_map_wrong --spare-map tests/cases/spare_map_wrong_register.txt,$(CHECKS_DIR)/test_netlist_map_wrong.log,such as spare_0_flop_0 (u_core_reset_sync.reset_stage1))
	$(call expect_messages,$(CHECKS_DIR)/test_netlist_map_wrong.log,'PASS reference:' \
	  'spare_0_flop_0 in chain 0 at position 239 is u_core_reset_sync.reset_stage1')

# Scan enable from test_se to every endpoint against the tester's window, in one session at each corner, side by side.
# Every corner judges setup and hold, because the fast one is where the phase counter's hold is tightest.
SCAN_ENABLE_DIR = $(CHECKS_DIR)/scan_enable
SCAN_ENABLE_TIMEOUT = 1800
SCAN_ENABLE_CORNERS = ss ff
SCAN_ENABLE_LIBS_ss = $(SKEW_CORNER_LIBS)
SCAN_ENABLE_LIBS_ff = $(FAST_STD_LIBS) $(MACRO_LIBS)
SCAN_ENABLE_CASE_LIBS_ss = $(CASE_LIBS)
SCAN_ENABLE_CASE_LIBS_ff = $(foreach lib,$(FAST_STD_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))

# Run the check at every corner, each in its own folder, and print its lines: 1 folder, 2 environment, 3 name of the
# Liberty variable without the corner
define scan_enable_sessions
	@$(foreach corner,$(SCAN_ENABLE_CORNERS),mkdir -p $(1)/$(corner); \
	  { env $(2) SCAN_ENABLE_CORNER=$(corner) SCAN_ENABLE_LIBS="$($(3)_$(corner))" SCAN_ENABLE_REPORT_DIR=$(1)/$(corner) \
	    timeout $(SCAN_ENABLE_TIMEOUT) openroad -exit -no_init -threads 4 scripts/scan_enable_timing.tcl \
	    > $(1)/$(corner)/scan_enable.log 2>&1; echo "scan_enable: $(corner) ended with exit $$?"; } & ) wait
	@for corner in $(SCAN_ENABLE_CORNERS); do echo "== scan enable timing at $$corner ($(1)/$$corner/scan_enable.log)"; \
	  grep -E "^(PASS|FAIL|scan_enable:)|Error" $(1)/$$corner/scan_enable.log; done
endef

.PHONY: check-scan-enable check-scan-enable-bad

check-scan-enable:
	$(call scan_enable_sessions,$(SCAN_ENABLE_DIR),SCAN_ENABLE_DEF=$(CHECK_DEF) SCAN_ENABLE_SPEF=$(ROUTED_SPEF) \
	  SCAN_ENABLE_SDC=constraints/capture.sdc SCAN_ENABLE_CHAINS=$(SCAN_CHAINS) SCAN_ENABLE_LEFS="$(FLOW_LEFS)",SCAN_ENABLE_LIBS)
	@status=0; for corner in $(SCAN_ENABLE_CORNERS); do \
	  tail -1 $(SCAN_ENABLE_DIR)/$$corner/scan_enable.log | grep -q "^PASS scan_enable: " || status=1; done; \
	test $$status -eq 0

# The bad case must fail at every corner: a slow and a tied scan enable pin, and a phase counter bit whose late clock
# misses hold
check-scan-enable-bad:
	@mkdir -p $(SCAN_ENABLE_DIR)/bad
	CASE_LEFS="$(CASE_LEFS)" CASE_LIBS="$(CASE_LIBS)" CASE_DEF=$(SCAN_ENABLE_DIR)/bad/scan_enable_slow.def \
	  CASE_SPEF=$(SCAN_ENABLE_DIR)/bad/scan_enable_slow.spef \
	  openroad -exit -no_init -threads 4 tests/cases/scan_enable_slow_layout.tcl > $(SCAN_ENABLE_DIR)/bad/layout.log 2>&1 \
	  || { tail -20 $(SCAN_ENABLE_DIR)/bad/layout.log; exit 1; }
	$(call scan_enable_sessions,$(SCAN_ENABLE_DIR)/bad,SCAN_ENABLE_DEF=$(SCAN_ENABLE_DIR)/bad/scan_enable_slow.def \
	  SCAN_ENABLE_SPEF=$(SCAN_ENABLE_DIR)/bad/scan_enable_slow.spef SCAN_ENABLE_SDC=tests/cases/scan_enable_slow.sdc \
	  SCAN_ENABLE_CHAINS=tests/cases/scan_enable_slow.json SCAN_ENABLE_LEFS="$(CASE_LEFS)",SCAN_ENABLE_CASE_LIBS)
	@for corner in $(SCAN_ENABLE_CORNERS); do tail -1 $(SCAN_ENABLE_DIR)/bad/$$corner/scan_enable.log \
	  | grep -q "^FAIL scan_enable: [0-9]* failed at $$corner " || { echo "the check at $$corner passed the bad case or stopped early"; exit 1; }; done
	$(call expect_messages,$(SCAN_ENABLE_DIR)/bad/ss/scan_enable.log,'FAIL scan_enable: u_chain0_1/SE misses the capture edge by' \
	  'FAIL scan_enable: u_chain1_1/SE has no timed path from test_se' 'FAIL scan_enable: u_chain0_1/SE misses its first shift edge by' \
	  'FAIL scan_enable: u_test_clocks.phase[0]$$_SDFF_PP0_/D misses hold at the edge before the change by' \
	  'FAIL scan_enable: phase counter data pins at ss: hold at the edge before each change: 1 of 2 miss')
	$(call expect_messages,$(SCAN_ENABLE_DIR)/bad/ff/scan_enable.log,'FAIL scan_enable: u_chain1_1/SE has no timed path from test_se' \
	  'FAIL scan_enable: u_test_clocks.phase[0]$$_SDFF_PP0_/D misses hold at the edge before the change by' \
	  'FAIL scan_enable: phase counter data pins at ff: hold at the edge before each change: 1 of 2 miss')
	@echo "refused as expected at $(SCAN_ENABLE_CORNERS): the slow and the tied scan enable pins, and the late phase counter bit"

# Spare cell clusters: whole clusters within reach of every cell, their share, and no spare pin in functional logic.
# The bad case is written next to a good twin, which must pass first.
SPARE_CASE_DIR = $(CHECKS_DIR)/spare_cells

.PHONY: check-spare-cells check-spare-cells-bad check-spare-cells-map-bad

check-spare-cells:
	python3 scripts/spare_cells.py $(CHECK_DEF) --lefs $(FLOW_LEFS) --chains $(SCAN_CHAINS) $(SPARE_MAP_OPTION)

check-spare-cells-bad:
	@mkdir -p $(SPARE_CASE_DIR)
	python3 tests/cases/spare_cells_case.py $(SPARE_CASE_DIR)
	python3 scripts/spare_cells.py $(SPARE_CASE_DIR)/spare_cells_good.def --lefs $(CASE_LEFS) \
	  --chains $(SPARE_CASE_DIR)/spare_cells_good.json > $(SPARE_CASE_DIR)/good.log 2>&1 \
	  || { cat $(SPARE_CASE_DIR)/good.log; echo "the good spare cell layout was refused"; exit 1; }
	$(call expect_failure,python3 scripts/spare_cells.py $(SPARE_CASE_DIR)/spare_cells_bad.def --lefs $(CASE_LEFS) --chains $(SPARE_CASE_DIR)/spare_cells_bad.json,$(SPARE_CASE_DIR)/bad.log,FAIL spare_cells: cluster 2 is not whole: no xor2)
	@grep -qF "FAIL spare_cells: spare_0_nand2_0/B is on net n_100, driven by g_100/Y" $(SPARE_CASE_DIR)/bad.log \
	  || { echo "the spare input on a functional net was not refused"; exit 1; }
	@grep -qF "FAIL spare_cells: spare_0_inv_1/Y drives net eco_net_0, which reaches g_204/A" $(SPARE_CASE_DIR)/bad.log \
	  || { echo "the spare output driving a functional gate was not refused"; exit 1; }
	@grep -qF "FAIL spare_cells: largest distance from a standard cell to the centre of a whole cluster is 18.14 um" \
	  $(SPARE_CASE_DIR)/bad.log || { echo "the hole of 18 um was not refused"; exit 1; }

# Spare maps on the test layouts. The used twin takes cluster 0 into functional logic: with its map it must pass,
# judging reach on cluster 1 alone (31.4 um in this small core), and without the map the spare rules refuse it.
# The good layout must refuse every entry of the bad map.
check-spare-cells-map-bad:
	@mkdir -p $(SPARE_CASE_DIR)
	python3 tests/cases/spare_cells_case.py $(SPARE_CASE_DIR)
	python3 tests/cases/spare_used_case.py $(SPARE_CASE_DIR)
	python3 scripts/spare_cells.py $(SPARE_CASE_DIR)/spare_cells_used.def --lefs $(CASE_LEFS) \
	  --chains $(SPARE_CASE_DIR)/spare_cells_good.json --spare-map tests/cases/spare_map_used.txt \
	  > $(SPARE_CASE_DIR)/used.log 2>&1 || { cat $(SPARE_CASE_DIR)/used.log; echo "the used spare cell layout was refused"; exit 1; }
	$(call expect_messages,$(SPARE_CASE_DIR)/used.log,'PASS spare_cells: 1 of 2 clusters are whole$(comma) 1 partly used' \
	  'clusters no longer whole$(comma) partly used: 0 (flop_0$(comma) nand2_0$(comma) nor2_0$(comma) tiehi)' \
	  'clusters no longer whole: 0; largest distance from a standard cell to the centre of a whole cluster is')
	$(call expect_failure,python3 scripts/spare_cells.py $(SPARE_CASE_DIR)/spare_cells_used.def --lefs $(CASE_LEFS) --chains $(SPARE_CASE_DIR)/spare_cells_good.json,$(SPARE_CASE_DIR)/used_unmapped.log,FAIL spare_cells: spare_0_nand2_0/Y drives net eco_nand_0)
	$(call expect_failure,python3 scripts/spare_cells.py $(SPARE_CASE_DIR)/spare_cells_good.def --lefs $(CASE_LEFS) --chains $(SPARE_CASE_DIR)/spare_cells_good.json --spare-map tests/cases/spare_map_bad.txt,$(SPARE_CASE_DIR)/map_bad.log,FAIL spare_cells: spare map tests/cases/spare_map_bad.txt line 14: spare_0_flop_1 is a spare flop)
	$(call expect_messages,$(SPARE_CASE_DIR)/map_bad.log,'line 8: expected INSTANCE' \
	  'line 12: u_registers.hits[5][13]$$_SDFFE_PP0P_ is not a spare cell' 'line 16: spare_0_nand2_0 is a nand2_0' \
	  'line 18: spare_99_xor2 is not in the DEF' 'spare_1_flop_0/D is still on the tie net spare_1_low' \
	  'line 24: spare_1_flop_1 is mapped again' 'spare_1_inv_0/Y drives nothing')

# Reset assertions crossing into the other half of the register handshake, four-state with x handed on as gates do.
# The bad case puts back the reset synchronizers of release 1.3, which assert at once.
RESET_CROSSING_DIR = $(CHECKS_DIR)/reset_crossing
RESET_CROSSING_LIBS = $(SLOW_STD_LIBS) $(MACRO_LIBS)

.PHONY: check-reset-crossing check-reset-crossing-bad

check-reset-crossing:
	python3 scripts/reset_crossing.py --libs $(RESET_CROSSING_LIBS) --work $(RESET_CROSSING_DIR)/main

check-reset-crossing-bad:
	@rm -rf $(RESET_CROSSING_DIR)/bad
	@mkdir -p $(RESET_CROSSING_DIR)/bad
	cp -r rtl $(RESET_CROSSING_DIR)/bad/rtl
	patch -s -p1 -d $(RESET_CROSSING_DIR)/bad < tests/cases/reset_crossing_raw.patch
	$(call expect_failure,python3 scripts/reset_crossing.py --rtl $(RESET_CROSSING_DIR)/bad/rtl --libs $(RESET_CROSSING_LIBS) --work $(RESET_CROSSING_DIR)/bad/work,$(RESET_CROSSING_DIR)/bad/check.log,FAIL reset_crossing: core reset$(comma) read 0x000$(comma) fall at accept edge -10 ps: u_ahb state is unknown)
	$(call expect_messages,$(RESET_CROSSING_DIR)/bad/check.log,'fall at accept edge +490 ps: u_ahb state is unknown' \
	  'TENANT_HOLD is unknown')
