# Memory BIST on the final netlist, through the register port

FLOW_HOME ?= /opt/orfs/flow
BIST_NETLIST ?= $(BUILD)/final.v
BIST_WORK ?= $(BUILD)/bist
BIST_SRAM_MODEL ?= tb/fakeram_256x128.sv
BIST_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
BIST_CPUS ?= 0-3

# faulty bank for bist-fault, with the BIST_RESULT value it must give (one bit per bank)
BIST_FAULT_BANK ?= 6
BIST_FAULT_BIT ?= 77
BIST_FAULT_VALUE ?= 1
BIST_FAULT_RESULT = $(shell printf '%03x' $$((1 << $(BIST_FAULT_BANK))))

.PHONY: bist-final bist-fault

# The kit ships behavioural models for RVT only. The flavours share their function, so every cell is pointed
# at its RVT twin. The main testbench needs Verilator, which takes far too long to build on these models, so
# a small Icarus bench drives the register port instead.
$(BIST_WORK)/netlist.v: $(BIST_NETLIST)
	mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $< > $@

# run
# $(1) name, $(2) SRAM model, $(3) expected BIST_RESULT
define bist_run
	@start=$$(date +%s); \
	taskset -c $(BIST_CPUS) iverilog -g2012 -o $(BIST_WORK)/$(1).vvp -s mvb_bist_tb tb/mvb_bist_tb.sv \
	  $(BIST_WORK)/netlist.v $(2) $(BIST_CELLS) > $(BIST_WORK)/$(1).compile.log 2>&1 || \
	  { grep -v "ifnone with an edge-sensitive path" $(BIST_WORK)/$(1).compile.log; exit 1; }; \
	compiled=$$(date +%s); \
	taskset -c $(BIST_CPUS) vvp -n $(BIST_WORK)/$(1).vvp +expect=$(3) > $(BUILD)/$(1).log 2>&1; \
	finished=$$(date +%s); \
	{ echo "$(1): BIST through the register port on $(BIST_NETLIST) with $(2)"; \
	  grep -E "^(stuck_bit|BIST)" $(BUILD)/$(1).log; \
	  echo "compile $$((compiled - start)) s, simulation $$((finished - compiled)) s"; } > $(BUILD)/$(1).rpt; \
	cat $(BUILD)/$(1).rpt
endef

bist-final: $(BIST_WORK)/netlist.v tb/mvb_bist_tb.sv $(BIST_SRAM_MODEL)
	$(call bist_run,bist_final,$(BIST_SRAM_MODEL),000)
	grep -q "^BIST_TB PASS" $(BUILD)/bist_final.log || { echo "bist-final: BIST failed on good memories"; exit 1; }

# A stuck data bit in one bank must show as that bank's fail bit, with bist_pass low.
bist-fault: $(BIST_WORK)/netlist.v tb/mvb_bist_tb.sv $(BIST_SRAM_MODEL) tests/faults/stuck_bit.py
	tests/faults/stuck_bit.py --model $(BIST_SRAM_MODEL) --bank $(BIST_FAULT_BANK) --bit $(BIST_FAULT_BIT) \
	  --value $(BIST_FAULT_VALUE) --out $(BIST_WORK)/fakeram_stuck.sv
	$(call bist_run,bist_fault,$(BIST_WORK)/fakeram_stuck.sv,$(BIST_FAULT_RESULT))
	grep -q "^BIST_TB PASS" $(BUILD)/bist_fault.log || \
	  { echo "bist-fault: BIST did not report bank $(BIST_FAULT_BANK) alone"; exit 1; }
	@echo "bist-fault: the stuck bit in bank $(BIST_FAULT_BANK) was caught"

# Memory BIST on the RTL in Verilator, through the register port: once on good memories, and once with the
# deliberate March C- faults of tests/faults/march_faults.py, one in each of six banks at words other than the
# first and the last, which BIST must report bank by bank. Part of make ci.
BIST_RTL_WORK ?= $(BUILD)/bist_rtl
BIST_RTL_FILES = $(shell jq -r '.files[]' design.json)
BIST_MARCH_RESULT = $(shell python3 tests/faults/march_faults.py --expect)

.PHONY: bist-rtl

# $(1) name, $(2) plusargs, $(3) expected BIST_RESULT
define bist_rtl_run
	taskset -c $(BIST_CPUS) $(BIST_RTL_WORK)/obj/Vmvb_bist_tb $(2) +expect=$(3) > $(BIST_RTL_WORK)/$(1).log 2>&1 || true
	@{ echo "$(1): BIST through the register port on the RTL with $(BIST_RTL_WORK)/fakeram_march.sv $(2), expecting $(3)"; \
	  grep -E "^(march_faults|BIST)" $(BIST_RTL_WORK)/$(1).log; } >> $(BUILD)/bist_rtl.rpt
	@grep -q "^BIST_TB PASS" $(BIST_RTL_WORK)/$(1).log || echo "bist-rtl: $(1) failed" >> $(BUILD)/bist_rtl.rpt
endef

bist-rtl: design.json tb/mvb_bist_tb.sv $(BIST_SRAM_MODEL) tests/faults/march_faults.py
	rm -rf $(BIST_RTL_WORK) $(BUILD)/bist_rtl.rpt
	mkdir -p $(BIST_RTL_WORK)
	tests/faults/march_faults.py --model $(BIST_SRAM_MODEL) --out $(BIST_RTL_WORK)/fakeram_march.sv
	taskset -c $(BIST_CPUS) verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mvb_bist_tb --Mdir $(BIST_RTL_WORK)/obj -o Vmvb_bist_tb \
	  $(BIST_RTL_FILES) tb/mvb_bist_tb.sv $(BIST_RTL_WORK)/fakeram_march.sv > $(BIST_RTL_WORK)/build.log 2>&1 || \
	  { tail -40 $(BIST_RTL_WORK)/build.log; exit 1; }
	$(call bist_rtl_run,good,,000)
	$(call bist_rtl_run,march_faults,+march_faults,$(BIST_MARCH_RESULT))
	@cat $(BUILD)/bist_rtl.rpt
	@! grep -q "^bist-rtl: .* failed" $(BUILD)/bist_rtl.rpt
	@echo "bist-rtl: BIST passes on good memories and reports the banks with March C- faults, 0x$(BIST_MARCH_RESULT)"
