MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)

# TOOLS
RUMUR := rumur
THREADS := 2
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

MODELS := flow_messages partition_pipeline

# RULES THE CHECKS MUST REJECT
# name: model, switch, value, then the message of the failure
VARIANTS := create_data_claims_ack high_seq_below_sack victim_from_macro older_way_most_recent lookup_without_set
create_data_claims_ack := flow_messages CREATE_DATA_UNKNOWN_ACK false scoreboard claims only what the receiver holds
high_seq_below_sack := flow_messages HIGH_SEQ_COVERS_SACK false segment held per the scoreboard not classed spurious
victim_from_macro := partition_pipeline VICTIM_FROM_MACRO true table differs from the serial result
older_way_most_recent := partition_pipeline OLDER_WAY_MOST_RECENT true table differs from the serial result
lookup_without_set := partition_pipeline LOOKUP_SET_MATCH false lookup hits both ways

.PHONY: all models variants clean
.SECONDARY:

all: models variants

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# BUILD A VERIFIER
$(BUILD)/%.m: $(MODEL_DIR)/%.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only when its verifier ends in time and reports no error.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no verdict in $(BUILD)/$*.log"; exit 1; }
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /' | tee $@

# A variant passes only when its verifier reports the expected failure.
define VARIANT
$(BUILD)/$(1).m: $(MODEL_DIR)/$(word 1,$($(1))).m | $(BUILD)
	sed 's/^  $(word 2,$($(1))): [a-z]*;/  $(word 2,$($(1))): $(word 3,$($(1)));/' $$< > $$@
	grep -q '^  $(word 2,$($(1))): $(word 3,$($(1)));' $$@

$(BUILD)/$(1).fail: $(BUILD)/$(1).bin
	rm -f $$@
	if timeout $(TIME_LIMIT) $$< > $(BUILD)/$(1).log 2>&1; then echo "$(1): the check passed a rule it must reject"; exit 1; fi
	grep -qF '$(wordlist 4,99,$($(1)))' $(BUILD)/$(1).log || { echo "$(1): wrong failure, see $(BUILD)/$(1).log"; exit 1; }
	echo "$(1): rejected ($(wordlist 4,99,$($(1))))" | tee $$@
endef
$(foreach variant,$(VARIANTS),$(eval $(call VARIANT,$(variant))))

clean:
	rm -rf $(BUILD)
