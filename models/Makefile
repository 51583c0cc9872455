# Murphi checks of the scoreboard and window protocol

MODELS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= ../build/models
LIMIT ?= 300
MEMORY_KB ?= 8000000

RUMUR := rumur --threads 4 --deadlock-detection off --pack-state off
CFLAGS := -O2 -mcx16

.PHONY: all tool protocol pipeline counterexamples

all: protocol pipeline counterexamples

tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(BUILD)

# $(1) verifier name, $(2) model
define build
	$(RUMUR) --output $(BUILD)/$(1).c $(2)
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# $(1) verifier name, $(2) model
define verify
	$(call build,$(1),$(2))
	ulimit -v $(MEMORY_KB); timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 \
	  || { grep -v "^\s*thread\|further liveness" $(BUILD)/$(1).log | tail -60; exit 1; }
	grep -q "No error found" $(BUILD)/$(1).log
	@grep "rules fired in" $(BUILD)/$(1).log | sed 's/^\s*/$(1): /'
endef

# $(1) verifier name, $(2) model, $(3) sed edits
define verify_edited
	sed $(3) $(2) > $(BUILD)/$(1).m
	! cmp -s $(2) $(BUILD)/$(1).m
	$(call verify,$(1),$(BUILD)/$(1).m)
endef

# $(1) verifier name, $(2) model, $(3) sed edits that break it, $(4) error the verifier must report
define refute
	sed $(3) $(2) > $(BUILD)/$(1).m
	! cmp -s $(2) $(BUILD)/$(1).m
	$(call build,$(1),$(BUILD)/$(1).m)
	ulimit -v $(MEMORY_KB); ! timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1
	grep -q "$(4)" $(BUILD)/$(1).log
	@echo "$(1): reports \"$(4)\" as expected"
endef

# Three CTU rows are checked without the liveness property, which takes too long at that size.
THREE_ROWS := -e 's/^  ROWS: 1; /  ROWS: 3; /' -e '/^liveness/,/;$$/d'

protocol: tool
	$(call verify,protocol,$(MODELS)mvb_protocol.m)
	$(call verify_edited,protocol_three_rows,$(MODELS)mvb_protocol.m,$(THREE_ROWS))

pipeline: tool
	$(call verify,pipeline,$(MODELS)mvb_pipeline.m)

# each switch restores a rule that the specification leaves out or that the design once had
NO_FLIP := -e 's/^  FLIP: true;/  FLIP: false;/'
FILL_OUTLIVES_PICTURE := -e 's/^  FILL_ENDS_WITH_PICTURE: true;/  FILL_ENDS_WITH_PICTURE: false;/'
FILL_REPEATS_PASS := -e 's/^  FILL_ONCE_PER_ARMING: true;/  FILL_ONCE_PER_ARMING: false;/'
FRONTIER_AT_PORT := -e 's/^  FRONTIER_AT_PORT: false;/  FRONTIER_AT_PORT: true;/'
FRONTIER_AT_PORT_READ := $(FRONTIER_AT_PORT) -e '/^invariant "frontier behind the SRAM"/,/endforall;/d'

counterexamples: tool
	$(call refute,protocol_no_flip,$(MODELS)mvb_protocol.m,$(NO_FLIP),slot overwritten while a fetch still needs its block)
	$(call refute,protocol_three_rows_no_flip,$(MODELS)mvb_protocol.m,$(THREE_ROWS) $(NO_FLIP),slot overwritten while a fetch still needs its block)
	$(call refute,protocol_fill_outlives_picture,$(MODELS)mvb_protocol.m,$(FILL_OUTLIVES_PICTURE),released fetch answered absent)
	$(call refute,protocol_fill_repeats_pass,$(MODELS)mvb_protocol.m,$(FILL_REPEATS_PASS),slot overwritten while a fetch still needs its block)
	$(call refute,pipeline_frontier_at_port,$(MODELS)mvb_pipeline.m,$(FRONTIER_AT_PORT),frontier behind the SRAM)
	$(call refute,pipeline_frontier_at_port_read,$(MODELS)mvb_pipeline.m,$(FRONTIER_AT_PORT_READ),released fetch read its slot before the write landed)
