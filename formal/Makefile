# Protocol models

BUILD ?= ../build/formal
THREADS ?= 4
LIMIT ?= 300
CC := cc
CFLAGS := -O2 -mcx16

# models that must pass, each as a source and its size edits
MODELS := messages pipeline pipeline_one_way pipeline_one_replay

messages_SOURCE := messages.m
messages_EDIT :=
pipeline_SOURCE := pipeline.m
pipeline_EDIT :=
pipeline_one_way_SOURCE := pipeline.m
pipeline_one_way_EDIT := -e 's/^  WAYS: 2;/  WAYS: 1;/'
pipeline_one_replay_SOURCE := pipeline.m
pipeline_one_replay_EDIT := -e 's/^  REPLAY_ENTRIES: 2;/  REPLAY_ENTRIES: 1;/'

# the specification as written, each of which must give its counterexample
HOLES := messages_single_fill_buffer messages_fill_before_evict \
         pipeline_fill_before_evict pipeline_stale_victim pipeline_stale_way

messages_single_fill_buffer_SOURCE := messages.m
messages_single_fill_buffer_EDIT := -e 's/FILL_DATA_DEPTH: 2;/FILL_DATA_DEPTH: 1;/'
messages_fill_before_evict_SOURCE := messages.m
messages_fill_before_evict_EDIT := -e 's/EVICT_BEFORE_FILL: true/EVICT_BEFORE_FILL: false/'
pipeline_fill_before_evict_SOURCE := pipeline.m
pipeline_fill_before_evict_EDIT := -e 's/EVICT_BEFORE_FILL: true/EVICT_BEFORE_FILL: false/'
pipeline_stale_victim_SOURCE := pipeline.m
pipeline_stale_victim_EDIT := -e 's/FORWARD_ALLOCATED_VICTIM: true/FORWARD_ALLOCATED_VICTIM: false/'
pipeline_stale_way_SOURCE := pipeline.m
pipeline_stale_way_EDIT := -e 's/^  WAYS: 2;/  WAYS: 1;/' \
                           -e 's/FORWARD_ALLOCATED_WAY: true/FORWARD_ALLOCATED_WAY: false/'

.SECONDEXPANSION:
.SECONDARY:

all: $(addprefix check-,$(MODELS))

counterexamples: $(addprefix expect-,$(HOLES))

# write each configuration of a model
$(BUILD)/%.m: $$($$*_SOURCE) Makefile
	mkdir -p $(BUILD)
	sed -e '' $($*_EDIT) $< > $@

# generate and compile the verifier
$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# run a model that must report no error within the limit
check-%: $(BUILD)/%.run
	@echo "model $*: running, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, still running after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass in $$((end - start)) s"

# run a configuration that must report its counterexample
expect-%: $(BUILD)/%.run
	@echo "counterexample $*: running, limit $(LIMIT) s"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "counterexample $*: FAIL, still running after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error trace for' $(BUILD)/$*.log; then \
	  echo "counterexample $*: FAIL, no error reported"; exit 1; \
	fi; \
	grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; \
	echo "counterexample $*: reproduced"

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.run $(BUILD)/*.log

.PHONY: all counterexamples clean

# Mutant 16 of the sign-off draw, target bank 1 read at every target read, against the RTL.
# The .sby reads the mutated copies from this folder, so it stays fixed.
MUTANT16 := ../build/formal/mutant16
MUTANT16_RENAME := -e 's/^module l2_targets$$/module l2_targets_mutant/'
MUTANT16_EDIT := -e '42s/(read_valid && read_bank == k\[1:0\])/(read_valid \&\& (k == 1 || read_bank == k[1:0]))/'
MUTANT16_BAD_EDIT := -e '68s/row_read\[bank_l2\]\[25:0\]/row_read[1][25:0]/'
MUTANT16_SOURCES := mutant16/mutant16.sby mutant16/miter.sv mutant16/sources.f ../rtl/l2_targets.sv

# write a mutated copy, which must differ from the RTL in its name and one line
$(MUTANT16)/mutant16.sv $(MUTANT16)/bad.sv: $(MUTANT16)/%.sv: ../rtl/l2_targets.sv Makefile
	mkdir -p $(MUTANT16)
	sed $(MUTANT16_RENAME) $(if $(filter bad,$*),$(MUTANT16_BAD_EDIT),$(MUTANT16_EDIT)) $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "mutant16: the edit of $* did not apply"; rm -f $@; exit 1; }

# run one task of mutant16.sby and print its result line
define mutant16_run
	@echo "mutant16 $(1): running"
	@cd mutant16 && timeout 1500 sby -f -d ../$(MUTANT16)/$(1) mutant16.sby $(1) > ../$(MUTANT16)/$(1).log 2>&1; true
	@grep -E 'summary: (successful|engine_0|  failed|  reached)|DONE' $(MUTANT16)/$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
endef

# the ports must agree in the modes of the specification
mutant16: $(MUTANT16)/mutant16.sv $(MUTANT16_SOURCES)
	$(call mutant16_run,modes)
	@if [ "$$(cut -d' ' -f1 $(MUTANT16)/modes/status 2>/dev/null)" = PASS ] \
	  && grep -q 'successful proof by k-induction' $(MUTANT16)/modes.log; then \
	  echo "mutant16: PASS, proved by k-induction"; \
	else echo "mutant16: FAIL, see $(MUTANT16)/modes.log"; exit 1; fi

# Each must end in a port difference, which the mutant shows without the controller, with
# test_se high, or with a target read while BIST is selected.
mutant16-counterexamples: $(MUTANT16)/mutant16.sv $(MUTANT16_SOURCES)
	@for task in free scan_enable bist_traffic; do \
	  $(MAKE) --no-print-directory mutant16-expect-$$task || exit 1; done

# a visible change, read_data taken from bank 1, must show at a port in the same set-up
mutant16-bad: $(MUTANT16)/bad.sv $(MUTANT16_SOURCES)
	@$(MAKE) --no-print-directory mutant16-expect-bad

mutant16-expect-%:
	$(call mutant16_run,$*)
	@ports=$$(grep -n 'assert (original_' mutant16/miter.sv | cut -d: -f1 | paste -sd'|'); \
	if [ "$$(cut -d' ' -f1 $(MUTANT16)/$*/status 2>/dev/null)" = FAIL ] \
	  && grep -qE "failed assertion .* at miter.sv:($$ports)\." $(MUTANT16)/$*.log; then \
	  tclsh mutant16/trace.tcl $(MUTANT16)/$*/engine_0/trace.vcd; \
	  echo "mutant16 $*: PASS, the ports differ"; \
	else echo "mutant16 $*: FAIL, no port difference reported, see $(MUTANT16)/$*.log"; exit 1; fi

# the mutant's read register must be seen to differ under the same assumptions
mutant16-reach: $(MUTANT16)/mutant16.sv $(MUTANT16_SOURCES)
	$(call mutant16_run,reach)
	@if [ "$$(cut -d' ' -f1 $(MUTANT16)/reach/status 2>/dev/null)" = PASS ]; then \
	  echo "mutant16 reach: PASS"; \
	else echo "mutant16 reach: FAIL, see $(MUTANT16)/reach.log"; exit 1; fi

.PHONY: mutant16 mutant16-counterexamples mutant16-bad mutant16-reach

# Mutant 11 of the sign-off draw, the fail flag of a target bank cleared on every edge,
# against the RTL. The draw mutates bank 2 alone. The check takes one l2_sram_target with
# free functional ports, which stands for every bank.
MUTANT11 := ../build/formal/mutant11
MUTANT11_RENAME := -e 's/^module l2_sram_target ($$/module l2_sram_target_mutant (/'
MUTANT11_EDIT := -e "75s/if (!rst_n || bist_clear)/if (!1'b0 || bist_clear)/"
MUTANT11_BAD_EDIT := -e '72s/{64{bist_ebit}}/{64{!bist_ebit}}/'
MUTANT11_SOURCES := mutant11/mutant11.sby mutant11/miter.sv mutant11/sources.f ../rtl/l2_sram_target.sv

# write a mutated copy, which must differ from the RTL in its name and one line
$(MUTANT11)/mutant11.sv $(MUTANT11)/bad.sv: $(MUTANT11)/%.sv: ../rtl/l2_sram_target.sv Makefile
	mkdir -p $(MUTANT11)
	sed $(MUTANT11_RENAME) $(if $(filter bad,$*),$(MUTANT11_BAD_EDIT),$(MUTANT11_EDIT)) $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "mutant11: the edit of $* did not apply"; rm -f $@; exit 1; }

# run one task of mutant11.sby and print its result line
define mutant11_run
	@echo "mutant11 $(1): running"
	@cd mutant11 && timeout 900 sby -f -d ../$(MUTANT11)/$(1) mutant11.sby $(1) > ../$(MUTANT11)/$(1).log 2>&1; true
	@grep -E 'summary: (successful|engine_0|  failed|Elapsed clock)|DONE' $(MUTANT11)/$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
endef

# the flags must agree under the conditions of MBIST
mutant11: $(MUTANT11)/mutant11.sv $(MUTANT11_SOURCES)
	$(call mutant11_run,flags)
	@if [ "$$(cut -d' ' -f1 $(MUTANT11)/flags/status 2>/dev/null)" = PASS ] \
	  && grep -q 'successful proof by k-induction' $(MUTANT11)/flags.log; then \
	  echo "mutant11: PASS, proved by k-induction"; \
	else echo "mutant11: FAIL, see $(MUTANT11)/flags.log"; exit 1; fi

# Each must end in a flag difference, which the mutant shows with free BIST inputs, with
# test_se high during a March, or with no reset before the first edge.
mutant11-counterexamples: $(MUTANT11)/mutant11.sv $(MUTANT11_SOURCES)
	@for task in free scan_enable power_up; do \
	  $(MAKE) --no-print-directory mutant11-expect-$$task || exit 1; done

# a visible change, the expected bit inverted, must show at the flag in the same set-up
mutant11-bad: $(MUTANT11)/bad.sv $(MUTANT11_SOURCES)
	@$(MAKE) --no-print-directory mutant11-expect-bad

mutant11-expect-%:
	$(call mutant11_run,$*)
	@line=$$(grep -n 'assert (original_bist_fail == mutant_bist_fail)' mutant11/miter.sv | cut -d: -f1); \
	if [ "$$(cut -d' ' -f1 $(MUTANT11)/$*/status 2>/dev/null)" = FAIL ] \
	  && grep -qE "failed assertion .* at miter.sv:$$line\." $(MUTANT11)/$*.log; then \
	  tclsh mutant11/trace.tcl $(MUTANT11)/$*/engine_0/trace.vcd; \
	  echo "mutant11 $*: PASS, the flags differ"; \
	else echo "mutant11 $*: FAIL, no flag difference reported, see $(MUTANT11)/$*.log"; exit 1; fi

.PHONY: mutant11 mutant11-counterexamples mutant11-bad

# Mutant 98 of the sign-off draw, the tail dirty bit of a tenant queue written at every push,
# against the RTL. The tail entry keeps its own condition.
MUTANT98 := ../build/formal/mutant98
MUTANT98_RENAME := -e 's/^module l2_qos_arbiter$$/module l2_qos_arbiter_mutant/'
MUTANT98_EDIT := -e "283s/^        tail_dirty\[t\] <= push_dirty;$$/      end\n      if (push_select[t] \&\& (1'b1 || (depth[t] == 2'd1 \&\& !grant_select[t]))) begin\n        tail_dirty[t] <= push_dirty;/"
MUTANT98_BAD_EDIT := -e '301s/grant_dirty <= granted_dirty;/grant_dirty <= !granted_dirty;/'
MUTANT98_SOURCES := mutant98/mutant98.sby mutant98/miter.sv mutant98/sources.f ../rtl/l2_qos_arbiter.sv

# write a mutated copy, which must differ from the RTL in its name and the one edit
$(MUTANT98)/mutant98.sv $(MUTANT98)/bad.sv: $(MUTANT98)/%.sv: ../rtl/l2_qos_arbiter.sv Makefile
	mkdir -p $(MUTANT98)
	sed $(MUTANT98_RENAME) $(if $(filter bad,$*),$(MUTANT98_BAD_EDIT),$(MUTANT98_EDIT)) $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq $(if $(filter bad,$*),2,3) || { echo "mutant98: the edit of $* did not apply"; rm -f $@; exit 1; }

# run one task of mutant98.sby on one process and print its result line
define mutant98_run
	@echo "mutant98 $(1): running"
	@cd mutant98 && timeout 900 sby -j 1 -f -d ../$(MUTANT98)/$(1) mutant98.sby $(1) > ../$(MUTANT98)/$(1).log 2>&1; true
	@grep -E 'summary: (successful|engine_0|  failed|  reached|Elapsed clock)|DONE' $(MUTANT98)/$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
endef

# the ports must agree under the push contract from a state with legal queue depths
mutant98: $(MUTANT98)/mutant98.sv $(MUTANT98_SOURCES)
	$(call mutant98_run,ports)
	@if [ "$$(cut -d' ' -f1 $(MUTANT98)/ports/status 2>/dev/null)" = PASS ] \
	  && grep -q 'successful proof by k-induction' $(MUTANT98)/ports.log; then \
	  echo "mutant98: PASS, proved by k-induction"; \
	else echo "mutant98: FAIL, see $(MUTANT98)/ports.log"; exit 1; fi

# Each must end in a port difference, which the mutant shows with a push into a full queue
# or from a start with a queue at depth 3.
mutant98-counterexamples: $(MUTANT98)/mutant98.sv $(MUTANT98_SOURCES)
	@for task in free power_up; do \
	  $(MAKE) --no-print-directory mutant98-expect-$$task || exit 1; done

# a visible change, the registered grant dirty bit inverted, must show at a port in the same set-up
mutant98-bad: $(MUTANT98)/bad.sv $(MUTANT98_SOURCES)
	@$(MAKE) --no-print-directory mutant98-expect-bad

mutant98-expect-%:
	$(call mutant98_run,$*)
	@ports=$$(grep -n 'assert (original_' mutant98/miter.sv | cut -d: -f1 | paste -sd'|'); \
	if [ "$$(cut -d' ' -f1 $(MUTANT98)/$*/status 2>/dev/null)" = FAIL ] \
	  && grep -qE "failed assertion .* at miter.sv:($$ports)\." $(MUTANT98)/$*.log; then \
	  tclsh mutant98/trace.tcl $(MUTANT98)/$*/engine_0/trace.vcd; \
	  echo "mutant98 $*: PASS, the ports differ"; \
	else echo "mutant98 $*: FAIL, no port difference reported, see $(MUTANT98)/$*.log"; exit 1; fi

# the mutant's tail dirty bit must be seen to differ under the same assumptions
mutant98-reach: $(MUTANT98)/mutant98.sv $(MUTANT98_SOURCES)
	$(call mutant98_run,reach)
	@if [ "$$(cut -d' ' -f1 $(MUTANT98)/reach/status 2>/dev/null)" = PASS ]; then \
	  echo "mutant98 reach: PASS"; \
	else echo "mutant98 reach: FAIL, see $(MUTANT98)/reach.log"; exit 1; fi

.PHONY: mutant98 mutant98-counterexamples mutant98-bad mutant98-reach
