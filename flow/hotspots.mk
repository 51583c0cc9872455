# IR hot spots of both rails at the virus and shift loads, for the hand-off

BUILD ?= build/mvb
HANDOFF ?= $(BUILD)/handoff
HANDOFF_VIRUS ?= build/signoff/mvb-virus
HANDOFF_SHIFT ?= build/signoff/mvb-shift
HANDOFF_CPUS ?= 0-1
HANDOFF_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG ?= signoff/mvb.toml

HOTSPOT_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
HOTSPOT_WITHIN ?= 10
HOTSPOT_WORST ?= 5
HOTSPOTS = taskset -c $(HANDOFF_CPUS) $(HANDOFF_PYTHON) scripts/ir_hotspots.py --def $(BUILD)/final.def \
  $(addprefix --lef ,$(HOTSPOT_LEFS)) --config $(SIGNOFF_CONFIG) --within $(HOTSPOT_WITHIN) --worst $(HOTSPOT_WORST)

.PHONY: handoff-hotspots handoff-hotspots-fault

handoff-hotspots: $(HANDOFF)/ir/hotspots.txt

# The IR tables are reached through signoff.done, which holds the hand-off to sign-off runs of the final database.
$(HANDOFF)/ir/hotspots.txt: $(HANDOFF)/ir/signoff.done $(BUILD)/final.def scripts/ir_hotspots.py scripts/ir_layers.py \
    $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	{ echo "# make handoff-hotspots on $(BUILD)/final.def, sha256 $$(sha256sum $(BUILD)/final.def | cut -c1-16)"; \
	  $(HOTSPOTS) --run virus=$(HANDOFF_VIRUS)/ir --run shift=$(HANDOFF_SHIFT)/ir; } > $@.new; \
	  status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

$(HANDOFF)/MANIFEST: $(HANDOFF)/ir/hotspots.txt

# A cluster of VDD pins at the virus load, planted in a cool corner past the worst drop, must come out first.
HOTSPOT_FAULT_X ?= 10.0
HOTSPOT_FAULT_Y ?= 10.0
HOTSPOT_FAULT = $(HANDOFF)/work/faults/hotspot

handoff-hotspots-fault: $(HANDOFF)/ir/signoff.done $(BUILD)/final.def scripts/ir_hotspots.py tests/faults/plant_hotspot.py
	@mkdir -p $(HOTSPOT_FAULT)
	ln -sf $(abspath $(HANDOFF_VIRUS)/ir/VDD.current.csv) $(HOTSPOT_FAULT)/VDD.current.csv
	taskset -c $(HANDOFF_CPUS) $(HANDOFF_PYTHON) tests/faults/plant_hotspot.py --voltage $(HANDOFF_VIRUS)/ir/VDD.voltage.csv --rail VDD \
	  --x $(HOTSPOT_FAULT_X) --y $(HOTSPOT_FAULT_Y) --out $(HOTSPOT_FAULT)/VDD.voltage.csv
	$(HOTSPOTS) --rail VDD --run virus=$(HOTSPOT_FAULT) > $(HOTSPOT_FAULT)/hotspots.txt || \
	  { cat $(HOTSPOT_FAULT)/hotspots.txt; echo "handoff-hotspots-fault: the report failed on the planted table"; exit 1; }
	cat $(HOTSPOT_FAULT)/hotspots.txt
	awk -v x=$(HOTSPOT_FAULT_X) -v y=$(HOTSPOT_FAULT_Y) \
	  '/^virus VDD:/ { table = 1; next } table && $$1 == "1" { found = 1; exit !($$2 <= x && x < $$4 && $$3 <= y && y < $$5) } \
	   END { if (!found) exit 1 }' $(HOTSPOT_FAULT)/hotspots.txt || \
	  { echo "handoff-hotspots-fault: the first spot does not hold the planted point ($(HOTSPOT_FAULT_X), $(HOTSPOT_FAULT_Y))"; exit 1; }
	@echo "handoff-hotspots-fault: the planted spot at ($(HOTSPOT_FAULT_X), $(HOTSPOT_FAULT_Y)) came out first"
