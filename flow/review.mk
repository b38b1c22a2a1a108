# Layout review: density, clocks and worst paths

REVIEW_DIR ?= build/layout-review
SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
REVIEW_DEF ?= $(RESULTS_DIR)/6_final.def
REVIEW_NETLIST ?= $(RESULTS_DIR)/6_final.v
REVIEW_BIN = 50
REVIEW_MASS = 30
REVIEW_MODES = func shift capture bist
REVIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Views of each corner as sign-off reads them. Sign-off times the 1P SRAM
# from its own copy of the platform's view, in which the capacitance limit
# is written as a number, so that copy is read here too.
REVIEW_SRAM_COPY = $(SIGNOFF_DIR)/liberty$(PLATFORM)/lib
REVIEW_LIBS_slow_1p08V_125C = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(REVIEW_SRAM_COPY)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
REVIEW_LIBS_typ_1p20V_25C = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(REVIEW_SRAM_COPY)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
REVIEW_LIBS_fast_1p32V_m40C = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(REVIEW_SRAM_COPY)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# Every report is made again on each call, and none depends on a layout
# file, so that the review never starts a layout step
REVIEW_CLOCKS = $(foreach corner,$(REVIEW_CORNERS),$(REVIEW_DIR)/clocks_$(corner).txt)
.PHONY: layout-review layout-review-bad $(REVIEW_DIR)/density.txt $(REVIEW_CLOCKS) $(REVIEW_DIR)/paths.txt
layout-review: $(REVIEW_DIR)/density.txt $(REVIEW_CLOCKS) $(REVIEW_DIR)/paths.txt

# Cell and pin density in bins, with a heat map
$(REVIEW_DIR)/density.txt:
	@mkdir -p $(REVIEW_DIR)
	python3 flow/density.py --def $(REVIEW_DEF) --config flow/flow.mk --bin $(REVIEW_BIN) --mass $(REVIEW_MASS) \
	  --png $(REVIEW_DIR)/density.png --bins $(REVIEW_DIR)/density_bins.tsv --lef $(TECH_LEF) $(CELL_LEFS) | tee $@.part
	mv $@.part $@

# Clock latency and skew at one corner in the func mode, where every clock
# is defined
$(REVIEW_CLOCKS): $(REVIEW_DIR)/clocks_%.txt:
	@mkdir -p $(REVIEW_DIR)
	REVIEW_CORNER=$* REVIEW_LIBS="$(REVIEW_LIBS_$*)" REVIEW_NETLIST=$(REVIEW_NETLIST) \
	  REVIEW_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef SRAMS="$(SRAMS)" MLAT_MODE=func \
	  sta -no_splash -exit flow/clocks.tcl | grep -v '^Warning 198' | tee $@.part
	mv $@.part $@

# Worst setup paths at the slow corner and hold paths at the fast corner,
# from the sign-off run's own reports
$(REVIEW_DIR)/paths.txt:
	@mkdir -p $(REVIEW_DIR)
	python3 flow/paths.py --timing $(SIGNOFF_DIR)/timing --modes $(REVIEW_MODES) \
	  --setup-corner slow_1p08V_125C --hold-corner fast_1p32V_m40C | tee $@.part
	mv $@.part $@

# A timing report cut short must stop the path summary
layout-review-bad:
	@mkdir -p $(REVIEW_DIR)
	! python3 flow/paths.py --report tests/cases/review_path_no_slack.rpt > $(REVIEW_DIR)/review_path_no_slack.txt 2>&1
	grep "has no slack or arrival" $(REVIEW_DIR)/review_path_no_slack.txt
