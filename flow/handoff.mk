# Hand-off of the signed-off block to the decoder top: layout, abstract, timing models, boundary SDC, activity and IR

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC ?= constraints/mvb_func.sdc
HANDOFF_THREADS ?= 2
HANDOFF_CPUS ?= 0-1
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_VIRUS ?= build/signoff/mvb-virus
HANDOFF_SHIFT ?= build/signoff/mvb-shift

OPENROAD_HANDOFF ?= QT_QPA_PLATFORM=offscreen NUM_CORES=$(HANDOFF_THREADS) taskset -c $(HANDOFF_CPUS) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
STA_HANDOFF ?= taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit

HANDOFF_VIEWS := $(HANDOFF)/mvb.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mvb_$(corner)_setup.lib $(HANDOFF)/mvb_$(corner)_hold.lib) \
  $(HANDOFF)/mvb_top.sdc
HANDOFF_LARGE := $(HANDOFF)/mvb.gds $(HANDOFF)/mvb.v.gz $(HANDOFF)/mvb.spef.gz $(HANDOFF)/virus_activity.saif.gz \
  $(HANDOFF)/ir/signoff.done
HANDOFF_REPORTS := $(HANDOFF)/abstract_check.txt $(HANDOFF)/timing_models.rpt $(HANDOFF)/clock_skew.txt \
  $(HANDOFF)/saif_check.txt

.PHONY: handoff handoff-views handoff-fault handoff-saif-fault handoff-model-fault

handoff: $(HANDOFF)/MANIFEST

# Each sign-off folder must come from the final database at hand.
define handoff_same_database
@test "$$(jq -r '.inputs["$(BUILD)/final.odb"]' $(1)/report.json)" = "$$(sha256sum $(BUILD)/final.odb | cut -d' ' -f1)" || \
	  { echo "handoff: $(1) was signed off on another final.odb, run make signoff again"; exit 1; }
endef

# layout and abstract
$(HANDOFF)/mvb.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mvb.lef: $(BUILD)/final.odb flow/handoff_lef.tcl flow/handoff_lef.py
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD_HANDOFF) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl
	$(HANDOFF_PYTHON) flow/handoff_lef.py --lef $@ --layers M1-M8

$(HANDOFF)/abstract_check.txt: $(HANDOFF)/mvb.lef $(HANDOFF)/mvb.gds scripts/check_abstract.py
	$(HANDOFF_PYTHON) scripts/check_abstract.py --lef $(HANDOFF)/mvb.lef --gds $(HANDOFF)/mvb.gds \
	  --layers $(HANDOFF_LAYER_MAP) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# The check must catch a pin moved off its metal, and name it.
HANDOFF_FAULT_PIN ?= mw_ready

handoff-fault: $(HANDOFF)/mvb.lef $(HANDOFF)/mvb.gds
	@mkdir -p $(HANDOFF_WORK)/faults
	$(HANDOFF_PYTHON) tests/faults/shift_lef_pin.py --lef $(HANDOFF)/mvb.lef --pin $(HANDOFF_FAULT_PIN) \
	  --out $(HANDOFF_WORK)/faults/shifted_pin.lef
	if $(HANDOFF_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_WORK)/faults/shifted_pin.lef --gds $(HANDOFF)/mvb.gds \
	    --layers $(HANDOFF_LAYER_MAP) > $(HANDOFF_WORK)/faults/shifted_pin.log 2>&1; then \
	  cat $(HANDOFF_WORK)/faults/shifted_pin.log; echo "handoff-fault: the shifted pin passed the check"; exit 1; \
	fi
	grep "not on .* in the GDS: $(HANDOFF_FAULT_PIN) " $(HANDOFF_WORK)/faults/shifted_pin.log || \
	  { cat $(HANDOFF_WORK)/faults/shifted_pin.log; echo "handoff-fault: the check did not name $(HANDOFF_FAULT_PIN)"; exit 1; }
	@echo "handoff-fault: the shifted pin $(HANDOFF_FAULT_PIN) was caught"

# timing models, one session for each corner
$(HANDOFF_WORK)/model.sdc $(HANDOFF_WORK)/wrapper.sdc: $(HANDOFF_WORK)/%.sdc: $(HANDOFF_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff_sdc.tcl $(HANDOFF_SDC) $@ $*

# The raw model reads both sides of every arc from the late path without derates, and OpenSTA keeps only the
# first of two parallel arcs. So each corner gets a setup model and a hold model, with every arc moved onto the
# flat block's derated slack at each port, and the late or the early clock-to-output arcs.
$(HANDOFF_WORK)/raw_%.lib $(HANDOFF_WORK)/facts_%.txt $(HANDOFF_WORK)/flat_%.txt: $(BUILD)/final.odb \
    $(BUILD)/final.spef $(HANDOFF_WORK)/model.sdc flow/handoff_model.tcl flow/config.tcl
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) $(OPENROAD_HANDOFF) -log $(HANDOFF_WORK)/model_$*.log flow/handoff_model.tcl

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_$(corner).txt $(HANDOFF_WORK)/raw_$(corner).lib \
  $(HANDOFF_WORK)/raw_compare_$(corner).txt)

HANDOFF_WRAPPER_INPUTS = $(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/wrapper.sdc flow/handoff_wrapper.tcl $(BUILD)/final.v

$(HANDOFF_WORK)/raw_compare_%.txt: $(HANDOFF_WORK)/raw_%.lib $(HANDOFF_WRAPPER_INPUTS)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_SETUP_LIB=$< HANDOFF_HOLD_LIB=$< HANDOFF_COMPARE=$@ \
	  $(STA_HANDOFF) flow/handoff_wrapper.tcl > $(HANDOFF_WORK)/raw_wrapper_$*.log 2>&1 || \
	  { cat $(HANDOFF_WORK)/raw_wrapper_$*.log; exit 1; }

$(HANDOFF)/mvb_%_setup.lib $(HANDOFF)/mvb_%_hold.lib: $(HANDOFF_WORK)/raw_%.lib $(HANDOFF_WORK)/flat_%.txt \
    $(HANDOFF_WORK)/raw_compare_%.txt flow/handoff_arcs.py
	$(HANDOFF_PYTHON) flow/handoff_arcs.py --raw $< --flat $(HANDOFF_WORK)/flat_$*.txt \
	  --model $(HANDOFF_WORK)/raw_compare_$*.txt --setup $(HANDOFF)/mvb_$*_setup.lib --hold $(HANDOFF)/mvb_$*_hold.lib

$(HANDOFF_WORK)/compare_%.txt: $(HANDOFF)/mvb_%_setup.lib $(HANDOFF)/mvb_%_hold.lib $(HANDOFF_WRAPPER_INPUTS)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_SETUP_LIB=$(HANDOFF)/mvb_$*_setup.lib \
	  HANDOFF_HOLD_LIB=$(HANDOFF)/mvb_$*_hold.lib HANDOFF_COMPARE=$@ $(STA_HANDOFF) flow/handoff_wrapper.tcl \
	  > $(HANDOFF_WORK)/wrapper_$*.log 2>&1 || { cat $(HANDOFF_WORK)/wrapper_$*.log; exit 1; }

# every port of the models against flat timing
$(HANDOFF)/timing_models.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).txt) \
    scripts/check_models.py
	{ echo "# make handoff on $(BUILD)/final.odb, sha256 $$(sha256sum $(BUILD)/final.odb | cut -c1-16)"; \
	  echo "# Slack in ps of every port through the model less flat slack with derates (model-flat), by corner and check."; \
	  echo "# Port delays count from the clock edge at the pin, so these are not sign-off slacks. Every port: work/models_all.txt"; \
	  $(HANDOFF_PYTHON) scripts/check_models.py --all $(HANDOFF_WORK)/models_all.txt $(filter %.txt,$^); \
	} > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# The check must fail on the models as write_timing_model leaves them.
handoff-model-fault: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/raw_compare_$(corner).txt)
	@mkdir -p $(HANDOFF_WORK)/faults
	if $(HANDOFF_PYTHON) scripts/check_models.py $^ > $(HANDOFF_WORK)/faults/raw_models.txt; then \
	  cat $(HANDOFF_WORK)/faults/raw_models.txt; echo "handoff-model-fault: the raw models passed the check"; exit 1; fi
	grep -E '^FAIL (SS|TT|FF) out hold mw_ready:' $(HANDOFF_WORK)/faults/raw_models.txt || \
	  { cat $(HANDOFF_WORK)/faults/raw_models.txt; echo "handoff-model-fault: the check did not name mw_ready"; exit 1; }
	@tail -1 $(HANDOFF_WORK)/faults/raw_models.txt
	@echo "handoff-model-fault: the raw models were caught"

# boundary constraints and clock figures
$(HANDOFF)/mvb_top.sdc: $(HANDOFF_SDC) flow/handoff_sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/facts_$(corner).txt)
	tclsh flow/handoff_sdc.tcl $(HANDOFF_SDC) $@ top $(filter %.txt,$^)

# clock_skew.tcl fails above the specification's skew, and the figures are wanted either way.
$(HANDOFF)/clock_skew.txt: $(BUILD)/final.odb $(BUILD)/final.spef scripts/clock_skew.tcl
	@mkdir -p $(HANDOFF_WORK)
	BACKEND_ODB=$(BUILD)/final.odb BACKEND_SPEF=$(BUILD)/final.spef \
	  $(OPENROAD_HANDOFF) scripts/clock_skew.tcl > $(HANDOFF_WORK)/clock_skew.log 2>&1 || true
	grep -E '^(clock_skew|corner|SS|FF|PASS|FAIL) ' $(HANDOFF_WORK)/clock_skew.log > $@.new
	@if grep -q '^FAIL clock_skew: cannot run' $@.new || ! grep -q '^SS ' $@.new; then \
	  cat $(HANDOFF_WORK)/clock_skew.log; rm $@.new; exit 1; fi
	@mv $@.new $@; cat $@

# netlist and parasitics
# The extraction rules have one corner, so the single SPEF serves SS, TT and FF.
$(HANDOFF)/mvb.v.gz: $(BUILD)/final.v
	@mkdir -p $(@D)
	gzip -n -c $< > $@

$(HANDOFF)/mvb.spef.gz: $(BUILD)/final.spef
	@mkdir -p $(@D)
	gzip -n -c $< > $@

# Sign-off runs that the hand-off takes files from, made by make signoff and otherwise run here. A run that
# ends in SIGNOFF FAIL still leaves its activity and drop figures, so its status is not taken.
$(HANDOFF_VIRUS)/report.json: $(BUILD)/final.odb
	-$(MAKE) --no-print-directory $(BUILT_VIEWS) signoff-virus
	test -f $@

$(HANDOFF_SHIFT)/report.json: $(BUILD)/final.odb
	-$(MAKE) --no-print-directory $(BUILT_VIEWS) signoff-shift SIGNOFF_JOBS=$(SHIFT_JOBS)
	test -f $@

$(BUILD)/ir_maps/ir_summary.txt: $(HANDOFF_VIRUS)/report.json $(HANDOFF_SHIFT)/report.json
	$(MAKE) --no-print-directory $(BUILT_VIEWS) -o $(BUILD)/final.def ir-maps

# virus activity
# Sign-off leaves the activity of the virus window as a Tcl file of toggle rate (per s) and duty by pin and port.
# Its names only match the flat block, so the top gets the same activity as SAIF instead.
$(HANDOFF)/virus_activity.saif.gz: $(HANDOFF_VIRUS)/report.json scripts/activity_saif.py
	$(call handoff_same_database,$(HANDOFF_VIRUS))
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/activity_saif.py --activity $(HANDOFF_VIRUS)/activity/activity.tcl \
	  --run-log $(HANDOFF_VIRUS)/activity/run.log --design mvb --out $@
	grep -h '^FIGURE virus_\(start\|end\)_ns' $(HANDOFF_VIRUS)/activity/run.log | sed 's/^FIGURE //' > $(HANDOFF)/virus_window.txt

# SAIF read back into the final netlist, against the sign-off's own Tcl activity
SAIF_CHECK_CORNER ?= TT

define saif_check
CHECK_SAIF=$(1) CHECK_SAIF_ACTIVITY=$(HANDOFF_VIRUS)/activity/activity.tcl CHECK_SAIF_CORNER=$(SAIF_CHECK_CORNER) \
  $(STA_HANDOFF) scripts/check_saif.tcl > $(2) 2>&1
endef

$(HANDOFF)/saif_check.txt: $(HANDOFF)/virus_activity.saif.gz scripts/check_saif.tcl $(BUILD)/final.v flow/config.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call saif_check,$<,$(HANDOFF_WORK)/saif_check.log) || \
	  { grep -v '^Warning' $(HANDOFF_WORK)/saif_check.log | tail -20; exit 1; }
	{ echo "# make handoff on $(BUILD)/final.odb, sha256 $$(sha256sum $(BUILD)/final.odb | cut -c1-16)"; \
	  grep -E '^(Annotated |check_saif:|PASS |FAIL )' $(HANDOFF_WORK)/saif_check.log; } > $@
	@cat $@

# The check must catch a SAIF whose busiest pins lost their toggles, and say so by the power.
SAIF_FAULT_PINS ?= 2000

handoff-saif-fault: $(HANDOFF)/virus_activity.saif.gz
	@mkdir -p $(HANDOFF_WORK)/faults
	$(HANDOFF_PYTHON) tests/faults/drop_saif_toggles.py --saif $< --count $(SAIF_FAULT_PINS) \
	  --out $(HANDOFF_WORK)/faults/dropped_toggles.saif.gz
	if $(call saif_check,$(HANDOFF_WORK)/faults/dropped_toggles.saif.gz,$(HANDOFF_WORK)/faults/dropped_toggles.log); then \
	  grep '^check_saif' $(HANDOFF_WORK)/faults/dropped_toggles.log; echo "handoff-saif-fault: the damaged SAIF passed the check"; exit 1; \
	fi
	grep '^FAIL check_saif: total power with the SAIF differs' $(HANDOFF_WORK)/faults/dropped_toggles.log || \
	  { grep -v '^Warning' $(HANDOFF_WORK)/faults/dropped_toggles.log | tail -20; \
	    echo "handoff-saif-fault: the check did not fail on the power"; exit 1; }
	@echo "handoff-saif-fault: the $(SAIF_FAULT_PINS) pins without toggles were caught"

# IR drop at both loads
$(HANDOFF)/ir/ir_summary.txt: $(BUILD)/ir_maps/ir_summary.txt
	@mkdir -p $(@D)
	cp $(BUILD)/ir_maps/* $(@D)/

$(HANDOFF)/ir/signoff.done: $(HANDOFF_VIRUS)/report.json $(HANDOFF_SHIFT)/report.json
	$(call handoff_same_database,$(HANDOFF_VIRUS))
	$(call handoff_same_database,$(HANDOFF_SHIFT))
	@for load in virus shift; do \
	  from=$$(if [ $$load = virus ]; then echo $(HANDOFF_VIRUS); else echo $(HANDOFF_SHIFT); fi); \
	  mkdir -p $(@D)/$$load; \
	  for rail in VDD VSS; do \
	    cp $$from/ir/$$rail.log $(@D)/$$load/ || exit 1; \
	    for table in voltage current; do \
	      gzip -n -c $$from/ir/$$rail.$$table.csv > $(@D)/$$load/$$rail.$$table.csv.gz || exit 1; \
	    done; \
	  done; \
	done
	touch $@

# checksums and sizes of everything handed off
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF)/ir/ir_summary.txt $(HANDOFF_LARGE) $(HANDOFF_REPORTS)
	echo "# sha256, bytes and file, from $(BUILD)/final.odb with sha256 $$(sha256sum $(BUILD)/final.odb | cut -d' ' -f1)" > $@
	cd $(HANDOFF) && find . -path ./work -prune -o -type f ! -name MANIFEST ! -name signoff.done -printf '%P\n' | LC_ALL=C sort | \
	  while read file; do printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$$file"; done \
	  >> MANIFEST
	@cat $@

# The small views are committed under views/, and sign-off compares them with the ones built here ([[rebuilt]]).
# The IR summary comes out of the sign-off run itself, so it is committed beside them but not compared.
.PHONY: handoff-timing handoff-ir-view
handoff-timing: $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $^ views/

handoff-ir-view: $(HANDOFF)/ir/ir_summary.txt
	cp $< views/
