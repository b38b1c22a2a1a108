# Place and route stages

PNR ?= laypnr
PNR_RUN = $(PNR) -threads $(NUM_CORES) -no_splash -exit

.PHONY: floorplan pdn place layout-reports layout

floorplan: $(RESULTS_DIR)/1_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb
layout: layout-reports layout-image layout-check

$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/routing.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/1_floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/1_floorplan.odb flow/pdn.tcl
	$(PNR_RUN) -log $(LOG_DIR)/2_pdn.log flow/pdn.tcl

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_pdn.odb flow/place.tcl
	$(PNR_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl

layout-reports: $(RESULTS_DIR)/3_place.odb flow/report.tcl
	for mode in $(TIMING_MODES); do \
	  MLAT_MODE=$$mode STAGE=3_place $(PNR_RUN) -log $(LOG_DIR)/3_place_$$mode.log flow/report.tcl || exit 1; \
	done
