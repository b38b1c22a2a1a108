# Queue-overflow ECO: layout stage and synthesis of the patched RTL

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NET := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_DIR)/6_final.odb: $(ECO_PLAN) $(ECO_BASE)/6_final.odb flow/eco.tcl
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports $(PNR_RUN) -log $(ECO_DIR)/logs/eco.log flow/eco.tcl

# Synthesize the patched copy as the base is synthesized, and like the base:
# gatesyn's synthesize -like takes the base's choices (a copy, which the
# copy's own run does not overwrite), so the proof against the ECO's layout
# meets the same operators.
eco-synth: $(ECO_SYNTH_NET)
$(ECO_SYNTH_NET): $(ECO_SRC)/design.json $(SDC) tools/synth.tcl tools/strip_arcs.tcl $(SYNTH_NET)
	@mkdir -p $(ECO_SYNTH_DIR)/kit
	cp $(SYNTH_DIR)/choices.txt $(ECO_SYNTH_DIR)/base_choices.txt
	tclsh tools/strip_arcs.tcl sg13g2_IOPadAnalog $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(ECO_SYNTH_DIR)/kit/sg13g2_io_slow_1p08V_3p0V_125C.lib
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.txt tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SRC)/files.f $(TOP) medium \
	  $(ECO_SYNTH_DIR)/base_choices.txt 2>&1 \
	  | tee $(ECO_SYNTH_DIR)/synth.log

# Extract the ECO's layout and time every path through its new nets
eco-timing: $(ECO_DIR)/6_final.odb flow/eco_timing.tcl
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports $(PNR_RUN) -log $(ECO_DIR)/logs/eco_timing.log flow/eco_timing.tcl
