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
