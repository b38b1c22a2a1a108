# IR-drop bound at full resolver duty

RESULTS_DIR ?= build/layout
IR_LAYOUT ?= $(RESULTS_DIR)
IR_DIR ?= build/ir-bound/$(notdir $(IR_LAYOUT))
IR_DEF = $(IR_LAYOUT)/6_final.def
IR_NETLIST = $(IR_LAYOUT)/6_final.v
IR_THREADS ?= 3
IR_SUPPLY = 1.2
# The specification's 2% less a tenth held for the pads' own current and the
# corners other than typical
IR_LIMIT_PCT = 1.8
IR_SCALE = 1.25
IR_LAYER_SCALE ?=
IR_REGRID ?= 0
IR_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: ir-bound ir-bound-bad

# Give every net of the routed netlist to a unit at full duty or to the rest
$(IR_DIR)/ir_probe.sv $(IR_DIR)/unit_nets.tsv $(IR_DIR)/unit_cells.tsv &: $(IR_NETLIST) flow/ir_bound.py
	@mkdir -p $(IR_DIR)
	python3 flow/ir_bound.py probe --netlist $(IR_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --nets $(IR_DIR)/unit_nets.tsv --cells $(IR_DIR)/unit_cells.tsv --sv $(IR_DIR)/ir_probe.sv

# Workload simulation inside the monitor
include tools/ir_activity.mk

# Each net's workload activity, and that of the unit nets inside jobs
$(IR_DIR)/activity.tsv $(IR_DIR)/activity.txt &: $(IR_DIR)/counts.txt flow/ir_bound.py
	python3 flow/ir_bound.py activity --saif $(IR_DIR)/workload.saif --counts $(IR_DIR)/counts.txt \
	  --nets $(IR_DIR)/unit_nets.tsv --out $(IR_DIR)/activity.tsv --summary $(IR_DIR)/activity.txt

# Power and the static drop on VDD and VSS at full resolver duty
IR_SOLVE = IR_DIR=$(1) IR_DEF=$(IR_DEF) IR_ACTIVITY=$(IR_DIR)/activity.tsv IR_CELLS=$(IR_DIR)/unit_cells.tsv \
  IR_LIBS="$(IR_LIBS)" IR_SUPPLY=$(IR_SUPPLY) IR_SOURCES=$(2) IR_LAYER_SCALE="$(IR_LAYER_SCALE)" IR_REGRID=$(IR_REGRID) \
  openroad -threads $(IR_THREADS) -no_splash -no_init -exit flow/ir_bound.tcl > $(1)/solve.log 2>&1

$(IR_DIR)/power.txt: $(IR_DIR)/activity.tsv $(IR_DEF) flow/ir_bound.tcl
	rm -f $@
	$(call IR_SOLVE,$(IR_DIR),) || { grep -h 'FAIL\|ERROR' $(IR_DIR)/solve.log; exit 1; }
	grep -h '^ir-bound' $(IR_DIR)/solve.log

# Judge the drop at 1.25 times the power. The report runs every time, so
# that a failed bound fails again.
IR_REPORT = python3 flow/ir_bound.py report --power $(1)/power.txt --activity $(IR_DIR)/activity.txt \
  --log $(1)/solve.log --voltages $(1) --layout $(IR_LAYOUT) --supply $(IR_SUPPLY) \
  --limit-pct $(IR_LIMIT_PCT) --scale $(IR_SCALE) --out $(1)/ir_bound.txt --png $(1)/ir_bound.png \
  --shapes $(1)/grid_shapes.tsv --tech-lef $(TECH_LEF)

ir-bound: $(IR_DIR)/power.txt
	$(call IR_REPORT,$(IR_DIR))

# The bound must fail when the grid is fed from one pad of each net, and
# when a solver result is missing
ir-bound-bad: $(IR_DIR)/power.txt
	@echo "ir-bound-bad: one pad of each net must fail"
	@rm -rf $(IR_DIR)/one_pad && mkdir -p $(IR_DIR)/one_pad
	$(call IR_SOLVE,$(IR_DIR)/one_pad,tests/cases/ir_bound_one_pad.txt)
	grep -h 'fed on' $(IR_DIR)/one_pad/solve.log
	! $(call IR_REPORT,$(IR_DIR)/one_pad)
	grep -q '^FAIL ir-bound: .*above' $(IR_DIR)/one_pad/ir_bound.txt
	@echo "ir-bound-bad: a missing solver result must fail"
	@rm -rf $(IR_DIR)/no_result && mkdir -p $(IR_DIR)/no_result
	cp $(IR_DIR)/power.txt $(IR_DIR)/solve.log $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/no_result/
	! $(call IR_REPORT,$(IR_DIR)/no_result) > $(IR_DIR)/no_result/report.txt
	grep 'FAIL ir-bound: cannot read .*VSS.voltage.csv' $(IR_DIR)/no_result/report.txt
	@echo "ir-bound-bad: current limits a hundred times lower must fail"
	@rm -rf $(IR_DIR)/low_limits && mkdir -p $(IR_DIR)/low_limits
	! $(subst --tech-lef $(TECH_LEF),--tech-lef tests/cases/ir_bound_low_limits.lef,$(call IR_REPORT,$(IR_DIR))) \
	  --out $(IR_DIR)/low_limits/ir_bound.txt --png $(IR_DIR)/low_limits/ir_bound.png > $(IR_DIR)/low_limits/report.txt
	grep 'FAIL ir-bound: .*TopMetal.* above its current limit' $(IR_DIR)/low_limits/report.txt
	@echo "PASS ir-bound-bad: all three bad inputs were rejected"

# Try a grid design on a routed layout before rebuilding it: the grid is
# built again from the PDN_* settings given on the command line, and solved
# with the activity that make ir-bound wrote for that layout
IR_TRIAL ?= trial
.PHONY: ir-grid-trial
ir-grid-trial: IR_REGRID = 1
ir-grid-trial:
	@rm -rf $(IR_DIR)/$(IR_TRIAL) && mkdir -p $(IR_DIR)/$(IR_TRIAL)
	$(call IR_SOLVE,$(IR_DIR)/$(IR_TRIAL),) || { grep -h 'FAIL\|ERROR\|Error' $(IR_DIR)/$(IR_TRIAL)/solve.log; exit 1; }
	$(call IR_REPORT,$(IR_DIR)/$(IR_TRIAL))
