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

.PHONY: stitch cts groute route eco final gds backend-checks

stitch: $(BUILD)/5_stitch.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/5_stitch.sums: $(BACKEND_PLACED) flow/stitch.tcl $(BACKEND_SETUP)
$(BUILD)/5_stitch.odb $(BUILD)/scan_chains.txt &: $(BUILD)/5_stitch.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/5_stitch.log flow/stitch.tcl

$(BUILD)/6_cts.sums: $(BUILD)/5_stitch.odb $(BUILD)/scan_chains.txt flow/cts.tcl $(BACKEND_SETUP)
$(BUILD)/6_cts.odb $(BUILD)/scan_chains_cts.txt &: $(BUILD)/6_cts.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/6_cts.log flow/cts.tcl

$(BUILD)/7_groute.sums: $(BUILD)/6_cts.odb flow/groute.tcl $(BACKEND_SETUP)
$(BUILD)/7_groute.odb $(BUILD)/reports/7_groute_timing.rpt &: $(BUILD)/7_groute.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/7_groute.log flow/groute.tcl

# Detailed routing runs once, and only from a global route that meets the margins of flow/config.tcl.
$(BUILD)/7_route.sums: $(BUILD)/7_groute.odb $(BUILD)/reports/7_groute_timing.rpt flow/route.tcl $(BACKEND_SETUP)
$(BUILD)/7_route.odb: $(BUILD)/7_route.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/7_route.log flow/route.tcl

# The last hold misses are repaired on the routed database by Vt swaps, timed with its own extraction.
$(BUILD)/7_eco.sums: $(BUILD)/7_route.odb flow/extract.tcl flow/eco.tcl $(BACKEND_SETUP)
$(BUILD)/7_eco.odb: $(BUILD)/7_eco.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/7_extract.log flow/extract.tcl
	$(OPENROAD_BACKEND) -log $(BUILD)/7_eco.log flow/eco.tcl

$(BUILD)/final.sums: $(BUILD)/7_eco.odb flow/final.tcl $(BACKEND_SETUP)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.gds &: $(BUILD)/final.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/8_final.log flow/final.tcl

# The picture is not an output of the final stage, so that a missing or stale picture never reruns it.
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_BACKEND) -log $(BUILD)/8_picture.log flow/picture.tcl


# Own checks of the layout: scan shift, Vt share and clock skew
backend-checks: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/scan_chains_cts.txt
	scripts/scan_shift_sim.py --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains_cts.txt \
	  --work $(BACKEND_SCRATCH)/scan_sim
	BACKEND_ODB=$(BUILD)/final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	BACKEND_ODB=$(BUILD)/final.odb BACKEND_SPEF=$(BUILD)/final.spef \
	  openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS) scripts/clock_skew.tcl
