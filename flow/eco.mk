# Queue-overflow ECO on the routed base layout

ECO_BASE    ?= $(RESULTS_DIR)
ECO_DIR     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/queue_overflow.patch eco/queue_overflow_bench.patch
ECO_CASES   := $(ECO_SRC)/tests/cases
ECO_SIGNOFF := signoff/$(TOP)_eco.toml
export ECO_BASE
export ECO_PLAN = $(ECO_DIR)/eco_plan.tcl

.PHONY: eco-src eco-bench-bad eco-plan eco-synth eco-timing eco eco-gds eco-check eco-dft eco-check-bad eco-dft-bad eco-signoff-partial eco-signoff eco-drc

# Copy the RTL, the bench and the model, apply the patches, generate the
# bench cases again with the patched model, and describe the copy for
# sign-off, with the same files, clocks and runs as the base. The bench runs
# from the project's root, so the copy's bench is pointed at the copy's cases.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_CASES)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed -i 's|"tests/cases/"|"$(ECO_CASES)/"|' $(ECO_SRC)/tb/mlat_tb.sv
	grep -q '"$(ECO_CASES)/"' $(ECO_SRC)/tb/mlat_tb.sv
	python3 $(ECO_SRC)/model/generate.py --out $(ECO_CASES) --jobs 3
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(RTL_LIST) > $(ECO_SRC)/files.f
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [name.replace("tests/cases/", sys.argv[2] + "/") for name in design["bench"]["data"]]; \
	  design["model"] = sys.argv[1] + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC) $(ECO_CASES) $@

# Patched bench on the base RTL
include tools/eco_bench.mk

# Find the nets, spare groups and scan position for the change
eco-plan: $(ECO_PLAN)
$(ECO_PLAN): $(ECO_BASE)/6_final.def flow/eco_plan.py
	@mkdir -p $(ECO_DIR)
	python3 flow/eco_plan.py --netlist $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
	  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --reserve $(SPARE_RESERVE) --chains $(SCAN_CHAINS) --output $@ | tee $(ECO_DIR)/eco_plan.log

# Layout stage and netlist of the patched RTL
include tools/eco.mk

# GDS through the base's own step. The database is marked old so that make
# does not route it again, so a GDS older than the database is removed first.
eco: eco-gds
eco-gds: $(ECO_DIR)/6_final.odb
	test $(ECO_DIR)/6_final.gds -nt $(ECO_DIR)/6_final.odb || rm -f $(ECO_DIR)/6_final.gds
	$(MAKE) -o $(ECO_DIR)/6_final.odb RESULTS_DIR=$(ECO_DIR) $(ECO_DIR)/6_final.gds

# Routed checks and the scan shift on the ECO's layout. The spare check
# takes no reserve here, since the change has used it.
eco-check: $(ECO_DIR)/6_final.odb
	python3 flow/check_layout.py --routed --def $(ECO_DIR)/6_final.def --config flow/flow.mk --lef $(TECH_LEF) $(CELL_LEFS) \
	  | tee $(ECO_DIR)/reports/6_final_layout_check.txt

eco-dft: $(ECO_DIR)/6_final.odb
	$(MAKE) scan-shift SCAN_NET=$(ECO_DIR)/6_final.v DFT_DIR=$(ECO_DIR)/dft DFT_CACHE=$(ECO_DIR)/dft/cache

# Both checks must reject the ECO's layout with its scan mux off scan_en
eco-check-bad: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/bad
	sed -f tests/cases/eco_scan_mux_open.sed $(ECO_DIR)/6_final.def > $(ECO_DIR)/bad/eco_scan_mux_open.def
	! python3 flow/check_layout.py --routed --def $(ECO_DIR)/bad/eco_scan_mux_open.def --config flow/flow.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) > $(ECO_DIR)/bad/eco_scan_mux_open.txt
	grep "FAIL scan flops:.*first spare_" $(ECO_DIR)/bad/eco_scan_mux_open.txt
	grep "FAIL scan chains:" $(ECO_DIR)/bad/eco_scan_mux_open.txt

eco-dft-bad: $(ECO_DIR)/6_final.odb
	$(MAKE) scan-shift-bad SCAN_CASES=eco_scan_mux_tied SCAN_NET=$(ECO_DIR)/6_final.v DFT_DIR=$(ECO_DIR)/dft-bad \
	  DFT_CACHE=$(ECO_DIR)/dft/cache

# Sign-off of the ECO: the function, equivalence and frozen checks while
# working, and the whole run with the release bars after the project's own
# checks. Each step of the whole run goes on when one before it fails, and
# any failure fails the target.
ECO_SIGNOFF_VARS := -D eco=$(ECO_DIR) -D base=$(ECO_BASE)
ECO_SIGNOFF_JOBS ?= 4

eco-signoff-partial: $(ECO_SRC)/design.json $(ECO_SYNTH_NET) $(ECO_DIR)/6_final.odb
	signoff validate $(ECO_SIGNOFF)
	signoff run $(ECO_SIGNOFF) $(ECO_SIGNOFF_VARS) --only lock,design,frozen,equiv --out $(BUILD)/eco-signoff-partial -j 3

eco-signoff: $(ECO_SRC)/design.json $(ECO_SYNTH_NET) eco-gds
	status=0; \
	$(MAKE) eco-check || status=1; \
	$(MAKE) eco-dft || status=1; \
	signoff run $(ECO_SIGNOFF) $(ECO_SIGNOFF_VARS) --release -j $(ECO_SIGNOFF_JOBS) || status=1; \
	$(MAKE) eco-drc || status=1; \
	exit $$status

# The release bars leave the kit's extra DRC rules out above 10,000 cells,
# so the ECO's final GDS also gets a drc run of its own without those bars,
# in which the whole deck runs. Four jobs, since each job runs one of the
# deck's parts, of which the front-end part alone reached 11 GB.
ECO_DRC_JOBS ?= 4
eco-drc: $(ECO_SRC)/design.json eco-gds
	signoff run $(ECO_SIGNOFF) $(ECO_SIGNOFF_VARS) --only drc --out $(BUILD)/eco-drc -j $(ECO_DRC_JOBS)
