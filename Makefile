# Koszalite-MLAT build

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP      := mlat_chip

# Kit and flow views, where the environment does not name them
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD    := build
RTL_LIST := rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(//\|#\|$$\)' $(RTL_LIST))
SDC      := constraints/mlat_chip.sdc
SIGNOFF  := signoff/$(TOP).toml

.PHONY: all early design signoff clean ci ci-function ci-layout ci-early ci-check-bad ci-dft

all: synth

# Synthesis and equivalence
include tools/tools.mk

# Layout targets (floorplan, place, cts, route, final) from the layout scripts
-include flow/flow.mk

# Density, clock and worst-path review of a routed layout
include flow/review.mk

# Static drop at full resolver duty
include flow/ir.mk

# Queue-overflow ECO on the routed layout
-include flow/eco.mk

# Scan shift and reset simulations
include tools/dft.mk

# Hand-off views of the released layout
include tools/handoff.mk

# Testbench on its bad case
include tools/bench.mk

# Release checklist and the run record
include flow/checklist.mk

# Check the constraints of every mode on the synthesized netlist
early: $(SYNTH_NET)
	signoff run $(SIGNOFF) --early $(SYNTH_NET) --out $(BUILD)/signoff-early -j 4

# Check design.json against the sources
design:
	signoff run $(SIGNOFF) --only lock,design --out $(BUILD)/signoff-design

# Continuous integration: function, synthesis, the flow through placement,
# equivalence of the placed netlist, the early constraint check, the
# floorplan check, the scan shift and reset checks, and each project check
# seen to fail on its bad input
ci: ci-function ci-layout ci-early ci-check-bad ci-dft
	@echo "ci: every step passed"

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j 4

ci-layout: synth
	$(MAKE) -o $(SYNTH_NET) place layout-reports layout-check
	$(MAKE) -o $(SYNTH_NET) equivalence EQ_NET=$(RESULTS_DIR)/3_place.v

ci-early: ci-layout
	signoff run $(SIGNOFF) --early $(RESULTS_DIR)/3_place.def --out $(BUILD)/signoff-early-place -j 4

ci-dft: ci-layout
	$(MAKE) -o $(SYNTH_NET) dft dft-bad

ci-check-bad: checklist-bad handoff-bad layout-review-bad bench-bad
	@echo "ci: the layout check must reject tests/cases/check_layout_bad.def on each of its checks"
	@mkdir -p $(BUILD)
	! python3 flow/check_layout.py --routed --def tests/cases/check_layout_bad.def --config flow/flow.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) > $(BUILD)/check_layout_bad.txt
	@cat $(BUILD)/check_layout_bad.txt
	@for check in "keep-out empty" "signal pad sides" "macros" "scan chains" "routing layers" "spare groups" "decap coverage"; do \
	  grep -q "FAIL $$check:" $(BUILD)/check_layout_bad.txt || { echo "ci: the bad layout passed $$check"; exit 1; }; \
	done
	@echo "ci: the spare check must reject a group with one input off its tie net"
	! python3 flow/check_layout.py --routed --def tests/cases/check_layout_spare_untied.def --config flow/flow.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) > $(BUILD)/check_layout_spare_untied.txt
	grep "FAIL spare groups:.*not whole, first spare_0 (spare_0_6/S)" $(BUILD)/check_layout_spare_untied.txt

# Rebuild the base to the GDS and run the project's own checks, the
# first-bit overlap sweep and the whole sign-off on it, then lay the ECO on
# the routed base and run its checks, its sign-off with the release bars and
# its drc with the kit's extra rules, make the hand-off views of the ECO's
# layout, and hold the checklist to the runs. The IR bound's workload simulation runs beside the ECO's steps: the
# base's sign-off, with the extra rules, used up to 41.7 GB of the machine's
# 47 by itself. Each step runs even when one before it fails, and any
# failure fails the target.
signoff: synth
	status=0; \
	$(MAKE) -o $(SYNTH_NET) gds NUM_CORES=8 || exit 1; \
	$(MAKE) record-run RUN=signoff KIND=route LAYOUT=base FILE=$(RESULTS_DIR)/6_final.def; \
	$(MAKE) -o $(SYNTH_NET) layout-check-routed || status=1; \
	$(MAKE) -o $(SYNTH_NET) dft SCAN_NET=$(RESULTS_DIR)/6_final.v DFT_DIR=$(BUILD)/dft-final || status=1; \
	$(MAKE) sweep || status=1; \
	signoff run $(SIGNOFF) -j 8 || status=1; \
	$(MAKE) record-run RUN=signoff KIND=signoff LAYOUT=base FILE=$(RESULTS_DIR)/6_final.def; \
	( $(MAKE) -o $(SYNTH_NET) ir-bound > $(BUILD)/ir-bound.log 2>&1 ) & ir_bound=$$!; \
	$(MAKE) -o $(SYNTH_NET) layout-review || status=1; \
	$(MAKE) -o $(SYNTH_NET) eco-gds || exit 1; \
	$(MAKE) record-run RUN=signoff KIND=eco-route LAYOUT=eco FILE=$(ECO_DIR)/6_final.def; \
	$(MAKE) -o $(SYNTH_NET) eco-signoff ECO_SIGNOFF_JOBS=8 || status=1; \
	$(MAKE) record-run RUN=signoff KIND=signoff LAYOUT=eco FILE=$(ECO_DIR)/6_final.def; \
	wait $$ir_bound || status=1; \
	tail -n 14 $(BUILD)/ir-bound.log; \
	$(MAKE) -o $(SYNTH_NET) handoff HANDOFF_FROM=$(ECO_DIR) || status=1; \
	$(MAKE) checklist || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-design
