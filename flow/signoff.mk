# Own checks beside sign-off: four-state reset simulation, IR maps and utilization

CHECKS_SCRATCH ?= $(BUILD)/scratch/checks
OPENROAD_CHECKS ?= openroad -no_init -no_splash -exit -threads 1

.PHONY: signoff four-state four-state-fault ir-maps utilization

# four-state reset simulation, on the final netlist unless told otherwise
FOUR_STATE_NETLIST ?= $(BUILD)/final.v
FOUR_STATE_BENCH = tb/mvb_four_state_tb.sv tb/fakeram_256x128.sv scripts/four_state_sim.py

four-state: $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH)
	scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) --work $(CHECKS_SCRATCH)/four_state

# The flop must hold its X while the block idles and reach a handshake output, or the cut goes unseen.
FOUR_STATE_FAULT_FLOP ?= u_bist.quiesce
FOUR_STATE_FAULT_SEEN ?= mw_ready
FOUR_STATE_FAULTS = $(CHECKS_SCRATCH)/faults

four-state-fault: $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH) tests/faults/cut_reset.py
	mkdir -p $(FOUR_STATE_FAULTS)
	tests/faults/cut_reset.py --netlist $(FOUR_STATE_NETLIST) --flop $(FOUR_STATE_FAULT_FLOP) \
	  --out $(FOUR_STATE_FAULTS)/cut_reset.v
	if scripts/four_state_sim.py --netlist $(FOUR_STATE_FAULTS)/cut_reset.v --work $(CHECKS_SCRATCH)/four_state_fault \
	    > $(FOUR_STATE_FAULTS)/cut_reset.log 2>&1; then \
	  cat $(FOUR_STATE_FAULTS)/cut_reset.log; \
	  echo "four-state-fault: the cut reset of $(FOUR_STATE_FAULT_FLOP) passed the check"; exit 1; \
	fi
	grep "^FAIL four_state_sim: .* on .*$(FOUR_STATE_FAULT_SEEN)" $(FOUR_STATE_FAULTS)/cut_reset.log || \
	  { cat $(FOUR_STATE_FAULTS)/cut_reset.log; \
	    echo "four-state-fault: the cut reset of $(FOUR_STATE_FAULT_FLOP) did not show on $(FOUR_STATE_FAULT_SEEN)"; exit 1; }
	@echo "four-state-fault: the cut reset of $(FOUR_STATE_FAULT_FLOP) was caught"

# IR maps of the sign-off runs at the virus and the shift load
IR_VIRUS ?= build/signoff/mvb-virus/ir
IR_SHIFT ?= build/signoff/mvb-shift/ir

ir-maps: $(BUILD)/final.def scripts/ir_map.py
	scripts/ir_map.py --virus $(IR_VIRUS) --shift $(IR_SHIFT) --def $(BUILD)/final.def --out $(BUILD)/ir_maps

# areas and utilization of a database
UTIL_ODB ?= $(BUILD)/4_dpl.odb

utilization: $(UTIL_ODB) scripts/utilization.tcl
	UTIL_ODB=$(UTIL_ODB) $(OPENROAD_CHECKS) scripts/utilization.tcl

# Sign-off of the final database
# The full run takes the virus load, and a second run of the same configuration takes the scan shift load for
# power and IR alone. Every step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8
# --record here renews runs/signoff.csv from the full run
SIGNOFF_RECORD ?=
SHIFT_LOAD_TEST ?= latency
SHIFT_JOBS ?= 4
OWN_CHECKS := backend-checks four-state four-state-fault bist-final bist-fault ir-maps utilization-final

.PHONY: signoff-virus signoff-shift utilization-final
signoff-virus: $(BUILD)/synth.v $(BUILD)/final.odb $(BUILD)/final.gds
	mkdir -p build/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/mvb-virus \
	  > build/signoff/mvb-virus.log 2>&1; status=$$?; tail -n 2 build/signoff/mvb-virus.log; exit $$status

signoff-shift: $(BUILD)/synth.v $(BUILD)/final.odb $(BUILD)/final.gds
	mkdir -p build/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D load=shift -D load_test=$(SHIFT_LOAD_TEST) -D power_mode=shift \
	  -D load_start=shift_start_ns -D load_end=shift_end_ns --only power,ir \
	  --out build/signoff/mvb-shift > build/signoff/mvb-shift.log 2>&1; status=$$?; \
	  tail -n 2 build/signoff/mvb-shift.log; exit $$status

utilization-final: $(BUILD)/final.odb scripts/utilization.tcl
	UTIL_ODB=$(BUILD)/final.odb $(OPENROAD_CHECKS) scripts/utilization.tcl

# The two sign-off runs share nothing but the final views, so they run side by side once those are built, and
# are told not to look at the views' inputs again, which would race on the stage sums. Every output of the final
# stage is named: make takes a file given by -o as very old, and a grouped rule with one member taken so remakes
# the whole group for any other member asked for. With final.odb alone named, the timing views' need of final.spef
# ran flow/final.tcl again at the start of route-7's sign-off ("final.spef: remade, older than final.sums"), as
# their need of final.v did in virus-2.
BUILT_VIEWS = -o $(BUILD)/synth.v $(foreach file,final.odb final.def final.v final.spef final.gds,-o $(BUILD)/$(file))
signoff:
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory $(BUILT_VIEWS) handoff-timing
	@mkdir -p build/signoff; passed=0; failed=0; \
	$(MAKE) --no-print-directory $(BUILT_VIEWS) signoff-virus > build/signoff/signoff-virus.make.log 2>&1 & virus=$$!; \
	$(MAKE) --no-print-directory $(BUILT_VIEWS) signoff-shift SIGNOFF_JOBS=$(SHIFT_JOBS) \
	  > build/signoff/signoff-shift.make.log 2>&1 & shift=$$!; \
	for run in virus shift; do \
	  eval pid=\$$$$run; \
	  if wait $$pid; then passed=$$((passed + 1)); echo "signoff: signoff-$$run passed"; \
	  else failed=$$((failed + 1)); echo "signoff: signoff-$$run FAILED"; fi; \
	  tail -n 2 build/signoff/signoff-$$run.make.log; \
	done; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
