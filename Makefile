# Adzebill-MVB build: synthesis, models, bench and the implementation flow

NUM_CORES ?= 4
export NUM_CORES

BUILD := build/mvb
YOSYS ?= yosys
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/mvb.toml

RTL_FILES := $(shell jq -r '.files[]' design.json)
export RTL_FILES

.PHONY: synth model bench early FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v

# Stage inputs are compared by content. Each stage depends on a list of its inputs' sha256 sums, and the
# list is rewritten only when a sum changes, so a fresh checkout with new dates rebuilds nothing.
# A stage adds its inputs as prerequisites of $(BUILD)/STAGE.sums, the previous stage's output among them.
$(BUILD)/%.sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

FORCE:

# Each stage recipe first says which of its outputs was missing or older than its sums, since make alone does not.

# synthesis
$(BUILD)/synth.sums: design.json $(RTL_FILES) flow/synth.tcl flow/config.tcl flow/cells/mvb_clock_gate_asap7.v

$(BUILD)/synth.v: $(BUILD)/synth.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth_units.rpt

# models and bench
model:
	$(MAKE) -C models

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out build/signoff-bench

# constraints before routing, on the placed database by default
EARLY_DB ?= $(BUILD)/4_dpl.odb

early: $(EARLY_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(EARLY_DB)

# physical design
PNR_SDC = constraints/mvb_func.sdc
PNR_THREADS = $(NUM_CORES)

-include flow/pnr.mk

-include flow/backend.mk

-include flow/signoff.mk

-include flow/bist.mk

-include flow/handoff.mk

-include flow/hotspots.mk

# continuous integration: lock, bench, mutants, coverage and planted faults, memory BIST on the RTL with its faults,
# the flow through global placement, early sign-off and the floorplan check
CI_STEPS := ci-bench bist-rtl place_global ci-early check-floorplan check-floorplan-fault

.PHONY: ci ci-early ci-bench
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage,faults --out build/signoff-ci

ci-early: $(BUILD)/4_gpl.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(BUILD)/4_gpl.odb --out build/signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# small copy of the placement picture for the README
.PHONY: picture
picture: $(BUILD)/4_dpl.odb
	convert $(BUILD)/4_place.png -resize 300x -colors 64 -strip doc/images/placement.png

.PHONY: picture-routed
picture-routed: $(BUILD)/final.png
	convert $(BUILD)/final.png -resize 500x -colors 128 -strip doc/images/routed.png

# Output sums of every stage, to find the first stage where two builds part
STAGE_OUTPUTS := synth.v 2_floorplan.odb 3_pdn.odb 3_scan.odb 4_gpl.odb 4_dpl.odb 5_stitch.odb scan_chains.txt \
  6_cts.odb 7_groute.odb 7_route.odb 7_eco.odb final.odb final.v

.PHONY: stage-sums
stage-sums:
	@cd $(BUILD) && for file in $(STAGE_OUTPUTS); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing  $$file"; fi; done
