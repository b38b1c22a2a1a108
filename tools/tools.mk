# Synthesis and equivalence targets

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
LIB_FLAGS    := $(addprefix --lib ,$(SLOW_LIBS))

SYNTH_DIR    := $(BUILD)/synth
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v
EQ_DIR       := $(SYNTH_DIR)/equivalence
EQ_NET       ?= $(SYNTH_NET)

.PHONY: lint synth cells equivalence

# Elaborate and check the RTL, with the kit cells' simulation models
SRAM_MODELS  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
CELL_MODELS  := $(wildcard tb/models/*.v) $(SRAM_MODELS)

lint:
	gatesyn lint --top $(TOP) $(addprefix --ours ,$(CELL_MODELS)) $(RTL_FILES)

# Synthesize at the slow corner
synth: $(SYNTH_NET)

$(SYNTH_NET): $(RTL_LIST) $(RTL_FILES) $(SDC) tools/synth.tcl tools/strip_arcs.tcl tools/cell_summary.tcl
	@mkdir -p $(SYNTH_DIR)/kit
	tclsh tools/strip_arcs.tcl sg13g2_IOPadAnalog $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(SYNTH_DIR)/kit/sg13g2_io_slow_1p08V_3p0V_125C.lib
	gatesyn --run-record $(SYNTH_DIR)/run.txt tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(TOP) 2>&1 | tee $(SYNTH_DIR)/synth.log
	gatesyn counts $(LIB_FLAGS) --top $(TOP) -o $(SYNTH_DIR)/counts.txt $@
	tclsh tools/cell_summary.tcl $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/timing.txt | tee $(SYNTH_DIR)/summary.txt

cells: $(SYNTH_NET)
	@cat $(SYNTH_DIR)/summary.txt

# Prove the netlist equal to the RTL. The checker refuses linked paths and
# inputs in its own folder, so it runs in the real folder with the inputs
# one level down. Both sides read the pad library copy of synthesis. The
# scan outputs, which the RTL ties low and the layout drives from the
# chains, are taken off both sides with their pads, the netlist's scan
# lockup latches are replaced by wires, and scan_en is held at 0; the scan
# shift check judges the scan path instead. The synthesis stages that guide
# the check get the same changes.
PAD_LIB_COPY := $(SYNTH_DIR)/kit/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQ_LIBS      := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) $(PAD_LIB_COPY)

equivalence: $(EQ_NET)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/design
	gatesyn ref --top $(TOP) --all-boxes $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/design/full_reference.v \
	  --remove-port scan_out --findings $(EQ_DIR)/design/reference.findings $(RTL_FILES)
	python3 tools/equivalence_netlist.py $(EQ_DIR)/design/full_reference.v $(EQ_DIR)/design/reference.v scan_out
	mv $(EQ_DIR)/design/full_reference.v.boxes $(EQ_DIR)/design/reference.v.boxes
	python3 tools/equivalence_netlist.py $(EQ_NET) $(EQ_DIR)/design/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/design/stages
	for stage in $(SYNTH_DIR)/stages/*.v; do \
	  python3 tools/equivalence_netlist.py $$stage $(EQ_DIR)/design/stages/$$(basename $$stage) scan_out || exit 1; \
	done
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@KIT@|$(KIT_REF)|g' -e "s|@PAD_LIB@|$$(realpath $(PAD_LIB_COPY))|g" \
	  tools/equivalence.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml 2>&1 | tee log.txt | grep Verdict
