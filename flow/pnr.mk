# Floorplan, power grid, scan swap and placement of mvb

PNR_DENSITY ?= 0.60
PNR_THREADS ?= 4
PNR_CPUS ?= 0-3
PNR_SDC ?= constraints/mvb_func.sdc
PNR_SCRATCH ?= $(BUILD)/scratch/pnr
export PNR_DENSITY PNR_SDC RTL_FILES

# The picture at placement comes from an offscreen view.
OPENROAD_PNR ?= QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_init -no_splash -exit -threads $(PNR_THREADS)

.PHONY: floorplan pdn scan place_global place congestion check-floorplan check-floorplan-fault

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
place_global: $(BUILD)/4_gpl.odb
place: $(BUILD)/4_dpl.odb
congestion: $(BUILD)/reports/5_groute_congestion.rpt

$(BUILD)/2_floorplan.sums: $(BUILD)/synth.v $(PNR_SDC) flow/floorplan.tcl flow/common.tcl flow/config.tcl
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_PNR) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.sums: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl flow/pdn_straps.tcl
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_PNR) -log $(BUILD)/3_pdn.log flow/pdn.tcl

$(BUILD)/3_scan.sums: $(BUILD)/3_pdn.odb flow/scan.tcl $(RTL_FILES)
$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_PNR) -log $(BUILD)/3_scan.log flow/scan.tcl

$(BUILD)/4_gpl.sums: $(BUILD)/3_scan.odb flow/place_global.tcl
$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_PNR) -log $(BUILD)/4_gpl.log flow/place_global.tcl

$(BUILD)/4_dpl.sums: $(BUILD)/4_gpl.odb flow/place_detail.tcl
$(BUILD)/4_dpl.odb: $(BUILD)/4_dpl.sums
	@echo "$(@F): remade, $(if $(wildcard $@),older than $(?F),missing)"
	$(OPENROAD_PNR) -log $(BUILD)/4_dpl.log flow/place_detail.tcl

# Global route of the placed design, kept only for its congestion figures between the macro rows
define PNR_GROUTE_TCL
source flow/config.tcl
read_db $$build_dir/4_dpl.odb
source flow/common.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $$build_dir/reports
tee -file $$build_dir/reports/5_groute_congestion.rpt {global_route -allow_congestion -verbose \
  -congestion_report_file $$build_dir/reports/5_groute_congestion.drc}
endef
export PNR_GROUTE_TCL

$(BUILD)/reports/5_groute_congestion.rpt: $(BUILD)/4_dpl.odb
	printf '%s\n' "$$PNR_GROUTE_TCL" | $(OPENROAD_PNR) -log $(BUILD)/5_groute.log

# Floorplan and scan targets, on the placed design and on a deliberately broken copy
CHECK_ODB ?= $(BUILD)/4_dpl.odb
PNR_FAULTS = $(PNR_SCRATCH)/faults

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD_PNR) scripts/check_floorplan.tcl

# Each fault must fail the check with its own item, so a check that stops early does not pass.
check-floorplan-fault: $(BUILD)/4_dpl.odb
	mkdir -p $(PNR_FAULTS)
	FAULT_OUT=$(PNR_FAULTS) $(OPENROAD_PNR) tests/faults/floorplan_faults.tcl
	for fault in rotated_macro pin_side resized_die; do \
	  if CHECK_ODB=$(PNR_FAULTS)/$$fault.odb $(OPENROAD_PNR) scripts/check_floorplan.tcl \
	      > $(PNR_FAULTS)/$$fault.log 2>&1; then \
	    echo "check-floorplan-fault: $$fault passed the check"; exit 1; \
	  fi; \
	  item=$$(sed -n "s/^$$fault //p" tests/faults/expected.txt); \
	  grep "^FAIL $$item " $(PNR_FAULTS)/$$fault.log || \
	    { echo "check-floorplan-fault: $$fault did not fail $$item"; cat $(PNR_FAULTS)/$$fault.log; exit 1; }; \
	done
	@echo "check-floorplan-fault: every fault was caught"
