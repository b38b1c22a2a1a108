# Overlap-length ECO on the queue-overflow ECO's routed layout

LENGTH_BASE     ?= $(ECO_DIR)
LENGTH_DIR      ?= $(BUILD)/length-eco
LENGTH_SRC      := $(LENGTH_DIR)/src
LENGTH_CASES    := $(LENGTH_SRC)/tests/cases
LENGTH_PATCHES  := $(ECO_PATCHES) eco/overlap_length_bench.patch eco/overlap_length.patch
LENGTH_SIGNOFF  := signoff/$(TOP)_length.toml

LENGTH_SOURCES  := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) flow/patched_design.py

# Release 1.2's RTL with the printing testbench, for the sweep's failing
# baseline on the same cases
SWEEP_BASE_SRC     := $(LENGTH_DIR)/base-src
SWEEP_BASE_PATCHES := $(ECO_PATCHES) eco/overlap_length_bench.patch

.PHONY: length-eco-src sweep-base-src

# Copy the RTL, the bench and the model, apply the patches, generate every
# case and the sweep with the patched model, and describe the copy for
# sign-off. The overlaps run carries a sample of the sweep.
length-eco-src: $(LENGTH_SRC)/design.json
$(LENGTH_SRC)/design.json: $(LENGTH_SOURCES) $(LENGTH_PATCHES)
	rm -rf $(LENGTH_SRC) && mkdir -p $(LENGTH_CASES)
	cp -r rtl tb model $(LENGTH_SRC)/
	for patch in $(LENGTH_PATCHES); do patch -d $(LENGTH_SRC) -p1 < $$patch || exit 1; done
	sed -i 's|"tests/cases/"|"$(LENGTH_CASES)/"|' $(LENGTH_SRC)/tb/mlat_tb.sv
	grep -q '"$(LENGTH_CASES)/"' $(LENGTH_SRC)/tb/mlat_tb.sv
	python3 $(LENGTH_SRC)/model/generate.py --out $(LENGTH_CASES) --jobs 4
	python3 $(LENGTH_SRC)/model/generate.py --out $(LENGTH_CASES) --jobs 8 sweep
	sed 's|^rtl/|$(LENGTH_SRC)/rtl/|' $(RTL_LIST) > $(LENGTH_SRC)/files.f
	python3 flow/patched_design.py --source $(LENGTH_SRC) --cases $(LENGTH_CASES) $@

# Release 1.2's RTL and the patched testbench, reading the patched copy's cases
sweep-base-src: $(SWEEP_BASE_SRC)/files.f
$(SWEEP_BASE_SRC)/files.f: $(LENGTH_SRC)/design.json $(SWEEP_BASE_PATCHES)
	rm -rf $(SWEEP_BASE_SRC) && mkdir -p $(SWEEP_BASE_SRC)
	cp -r rtl tb model $(SWEEP_BASE_SRC)/
	for patch in $(SWEEP_BASE_PATCHES); do patch -d $(SWEEP_BASE_SRC) -p1 < $$patch || exit 1; done
	sed -i 's|"tests/cases/"|"$(LENGTH_CASES)/"|' $(SWEEP_BASE_SRC)/tb/mlat_tb.sv
	grep -q '"$(LENGTH_CASES)/"' $(SWEEP_BASE_SRC)/tb/mlat_tb.sv
	sed 's|^rtl/|$(SWEEP_BASE_SRC)/rtl/|' $(RTL_LIST) > $@

# Synthesis of the patched copy and the sweep in the simulator
include tools/length_eco.mk

# Layout stage on the queue-overflow ECO's routed layout. The start layout
# holds the queue-overflow bit in the spare flop of its queue group, which
# the plan pairs with the register of the patched RTL.
LOGIC_ECO_BASE    = $(LENGTH_BASE)
LOGIC_ECO_NETLIST = $(LENGTH_SYNTH_NET)
LOGIC_ECO_DIR     = $(LENGTH_DIR)
LENGTH_QUEUE_GROUP = $(shell sed -n 's/.*queue_group {\([0-9]*\)}.*/\1/p' $(LENGTH_BASE)/eco_plan.tcl 2>/dev/null)
LOGIC_ECO_PAIRS   = spare_$(LENGTH_QUEUE_GROUP)_7=u_core.u_reg_file.queue_overflow
-include tools/eco_logic.mk

.PHONY: length-eco length-eco-gds length-eco-check length-eco-dft length-eco-signoff length-eco-ir

# GDS through the base's own step, as for the queue-overflow ECO
length-eco: length-eco-gds
length-eco-gds: $(LENGTH_DIR)/6_final.odb
	test $(LENGTH_DIR)/6_final.gds -nt $(LENGTH_DIR)/6_final.odb || rm -f $(LENGTH_DIR)/6_final.gds
	$(MAKE) -o $(LENGTH_DIR)/6_final.odb RESULTS_DIR=$(LENGTH_DIR) $(LENGTH_DIR)/6_final.gds

# Routed checks, with no spare reserve left, the scan shift through every
# chain of the final netlist, and the reset check on the patched RTL
length-eco-check: $(LENGTH_DIR)/6_final.odb
	python3 flow/check_layout.py --routed --def $(LENGTH_DIR)/6_final.def --config flow/flow.mk --lef $(TECH_LEF) $(CELL_LEFS) \
	  | tee $(LENGTH_DIR)/reports/6_final_layout_check.txt

length-eco-dft: $(LENGTH_DIR)/6_final.odb $(LENGTH_SRC)/design.json
	$(MAKE) scan-shift SCAN_NET=$(LENGTH_DIR)/6_final.v DFT_DIR=$(LENGTH_DIR)/dft DFT_CACHE=$(LENGTH_DIR)/dft/cache
	$(MAKE) reset-x RESET_ROOT=$(LENGTH_SRC) DFT_DIR=$(LENGTH_DIR)/dft DFT_CACHE=$(LENGTH_DIR)/dft/reset-cache

# The static drop and current density at full resolver duty
length-eco-ir:
	$(MAKE) ir-bound IR_LAYOUT=$(LENGTH_DIR)

# Whole sign-off of the final layout, without the release bars, so that the
# kit's whole deck judges the GDS
LENGTH_SIGNOFF_VARS := -D length=$(LENGTH_DIR) -D base=$(LENGTH_BASE)
LENGTH_SIGNOFF_JOBS ?= 8

length-eco-signoff: $(LENGTH_SRC)/design.json $(LENGTH_SYNTH_NET) length-eco-gds
	signoff validate $(LENGTH_SIGNOFF)
	signoff run $(LENGTH_SIGNOFF) $(LENGTH_SIGNOFF_VARS) -j $(LENGTH_SIGNOFF_JOBS)
