# Physical design of mvb from detailed placement to GDS, and sign-off

BACKEND_PLACED ?= $(BUILD)/4_dpl.odb
BACKEND_SDC ?= constraints/mvb_func.sdc
BACKEND_THREADS ?= 8
BACKEND_SCRATCH ?= $(BUILD)/scratch/backend
BACKEND_SETUP = flow/common.tcl flow/config.tcl $(BACKEND_SDC)

export BACKEND_PLACED BACKEND_SDC
export BACKEND_BUILD = $(BUILD)

# The thread count is fixed here, and common.tcl takes it from NUM_CORES.
OPENROAD_BACKEND ?= QT_QPA_PLATFORM=offscreen NUM_CORES=$(BACKEND_THREADS) \
  openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS)

.PHONY: stitch cts route clocks reroute eco straps final gds backend-checks

stitch: $(BUILD)/5_stitch.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
clocks: $(BUILD)/7_clocks.odb
reroute: $(BUILD)/7_reroute.odb
eco: $(BUILD)/7_eco.odb
straps: $(BUILD)/7_straps.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/5_stitch.sums: $(BACKEND_PLACED) flow/stitch.tcl $(BACKEND_SETUP)
$(BUILD)/5_stitch.odb $(BUILD)/scan_chains.txt &: $(BUILD)/5_stitch.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/5_stitch.log flow/stitch.tcl

$(BUILD)/6_cts.sums: $(BUILD)/5_stitch.odb $(BUILD)/scan_chains.txt flow/cts.tcl $(BACKEND_SETUP)
$(BUILD)/6_cts.odb $(BUILD)/scan_chains_cts.txt &: $(BUILD)/6_cts.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/6_cts.log flow/cts.tcl

$(BUILD)/7_route.sums: $(BUILD)/6_cts.odb flow/route.tcl $(BACKEND_SETUP)
$(BUILD)/7_route.odb: $(BUILD)/7_route.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/7_route.log flow/route.tcl

# Clock cells at IR hot spots move to the spots of flow/clock_moves.txt, the SRAM clocks are hung for their
# target, and the block is routed again.
$(BUILD)/7_clocks.sums: $(BUILD)/7_route.odb flow/clocks.tcl flow/clock_moves.txt $(BACKEND_SETUP)
$(BUILD)/7_clocks.odb: $(BUILD)/7_clocks.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/7_clocks.log flow/clocks.tcl

# The nets of flow/reroute_nets.txt lose their wires, and detailed routing runs again with the guides kept.
$(BUILD)/7_reroute.sums: $(BUILD)/7_clocks.odb flow/reroute.tcl flow/reroute_nets.txt $(BACKEND_SETUP)
$(BUILD)/7_reroute.odb: $(BUILD)/7_reroute.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/7_reroute.log flow/reroute.tcl

# The last hold misses are repaired on the routed database by Vt swaps, timed with its own extraction.
$(BUILD)/7_eco.sums: $(BUILD)/7_reroute.odb flow/extract.tcl flow/eco.tcl $(BACKEND_SETUP)
$(BUILD)/7_eco.odb: $(BUILD)/7_eco.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/7_extract.log flow/extract.tcl
	$(OPENROAD_BACKEND) -log $(BUILD)/7_eco.log flow/eco.tcl

# The grid gets M7 straps beyond the bump array on the routed database, clear of every signal wire.
$(BUILD)/7_straps.sums: $(BUILD)/7_eco.odb flow/straps.tcl
$(BUILD)/7_straps.odb: $(BUILD)/7_straps.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/7_straps.log flow/straps.tcl

$(BUILD)/final.sums: $(BUILD)/7_straps.odb flow/final.tcl $(BACKEND_SETUP)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final.png &: $(BUILD)/final.sums
	$(OPENROAD_BACKEND) -log $(BUILD)/8_final.log flow/final.tcl


# Own checks of the layout: scan shift, Vt share and clock skew
backend-checks: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/scan_chains_cts.txt
	scripts/scan_shift_sim.py --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains_cts.txt \
	  --work $(BACKEND_SCRATCH)/scan_sim
	BACKEND_ODB=$(BUILD)/final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	BACKEND_ODB=$(BUILD)/final.odb BACKEND_SPEF=$(BUILD)/final.spef \
	  openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS) scripts/clock_skew.tcl
