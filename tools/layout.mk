# Place and route stages

PNR ?= laypnr
PNR_RUN = $(PNR) -threads $(NUM_CORES) -no_splash -exit

.PHONY: floorplan pdn place cts route final layout-reports stage-reports layout

floorplan: $(RESULTS_DIR)/1_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
layout: layout-reports layout-image layout-check

$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_FILE) flow/flow.mk flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/routing.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/1_floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/1_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl
	$(PNR_RUN) -log $(LOG_DIR)/2_pdn.log flow/pdn.tcl

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_pdn.odb flow/place.tcl
	$(PNR_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb flow/cts.tcl flow/modes.tcl flow/spares.tcl flow/sram_clock.tcl flow/forwarded.tcl
	$(PNR_RUN) -log $(LOG_DIR)/4_cts.log flow/cts.tcl

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/4_cts.odb flow/route.tcl flow/modes.tcl
	$(PNR_RUN) -log $(LOG_DIR)/5_route.log flow/route.tcl

# Metal bridges on the nets that the route leaves over an antenna limit
export ANTENNA_BRIDGE_SCRIPT = tools/antenna_bridges.tcl

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_route.odb flow/final.tcl $(ANTENNA_BRIDGE_SCRIPT)
	$(PNR_RUN) -log $(LOG_DIR)/6_final.log flow/final.tcl

layout-reports: $(RESULTS_DIR)/3_place.odb flow/report.tcl
	for mode in $(TIMING_MODES); do \
	  MLAT_MODE=$$mode STAGE=3_place $(PNR_RUN) -log $(LOG_DIR)/3_place_$$mode.log flow/report.tcl || exit 1; \
	done

# Timing of a later stage in every mode, REPORT_STAGE=4_cts, 5_route or 6_final
REPORT_STAGE ?= 6_final
stage-reports: $(RESULTS_DIR)/$(REPORT_STAGE).odb flow/report.tcl
	for mode in $(TIMING_MODES); do \
	  MLAT_MODE=$$mode STAGE=$(REPORT_STAGE) $(PNR_RUN) -log $(LOG_DIR)/$(REPORT_STAGE)_$$mode.log flow/report.tcl || exit 1; \
	done
