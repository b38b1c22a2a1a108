# Functional ECO on a routed database

# Start database, the synthesized netlist of the changed RTL, and the
# output folder. Proofs that evaluation cannot settle go to a DIMACS
# solver. Without one, the pins behind them count as changed.
# LOGIC_ECO_PAIRS lists START=NEW for each start register that holds a
# register of the new netlist under another name.
LOGIC_ECO_BASE    ?= $(ECO_DIR)
LOGIC_ECO_NETLIST ?=
LOGIC_ECO_PAIRS   ?=
LOGIC_ECO_DIR     ?= $(BUILD)/eco-logic
LOGIC_ECO_SOLVER  ?= yices-sat
LOGIC_ECO_PLAN    := $(LOGIC_ECO_DIR)/eco_logic_plan.tcl
LOGIC_ECO_FROM    ?=
export LOGIC_ECO_BASE LOGIC_ECO_PLAN

.PHONY: eco-logic-plan eco-logic eco-logic-gds eco-logic-check eco-logic-dft

# Compare the new netlist with the start netlist and plan the change
eco-logic-plan: $(LOGIC_ECO_PLAN)
$(LOGIC_ECO_PLAN): $(LOGIC_ECO_BASE)/6_final.v $(LOGIC_ECO_NETLIST) flow/eco_netlist.py
	@test -n "$(LOGIC_ECO_NETLIST)" || { echo "eco-logic: set LOGIC_ECO_NETLIST to the new netlist"; exit 1; }
	@mkdir -p $(LOGIC_ECO_DIR)
	python3 flow/eco_netlist.py --start $(LOGIC_ECO_BASE)/6_final.v --new $(LOGIC_ECO_NETLIST) \
	  --liberty $(SLOW_LIB_FILES) --solver "$(LOGIC_ECO_SOLVER)" --jobs $(NUM_CORES) $(addprefix --pair ,$(LOGIC_ECO_PAIRS)) --output $@ \
	  | tee $(LOGIC_ECO_DIR)/eco_logic_plan.log

# Apply the plan, place and route the change, then time it from the
# written database. A timing round that finds a new path under its margin
# repairs it and writes the layout again, and the next round times that in
# a fresh session; the last round only times. After a failure past detailed
# routing, LOGIC_ECO_FROM=routed starts again from the routed checkpoint. A
# layout that fails its timing is kept as 6_final_timing_failed.odb.
LOGIC_ECO_ROUNDS ?= 4
$(LOGIC_ECO_DIR)/6_final.odb: $(LOGIC_ECO_PLAN) $(LOGIC_ECO_BASE)/6_final.odb flow/eco_logic.tcl $(ANTENNA_BRIDGE_SCRIPT)
	@mkdir -p $(LOGIC_ECO_DIR)/logs $(LOGIC_ECO_DIR)/reports
	RESULTS_DIR=$(LOGIC_ECO_DIR) REPORTS_DIR=$(LOGIC_ECO_DIR)/reports LOGIC_ECO_FROM=$(LOGIC_ECO_FROM) \
	  $(PNR_RUN) -log $(LOGIC_ECO_DIR)/logs/eco_logic$(if $(LOGIC_ECO_FROM),_from_$(LOGIC_ECO_FROM)).log flow/eco_logic.tcl
	rm -f $(LOGIC_ECO_DIR)/logs/eco_logic_timing_*.log $(LOGIC_ECO_DIR)/reports/eco_logic_timing_*.txt
	for round in $$(seq $(LOGIC_ECO_ROUNDS)); do \
	  RESULTS_DIR=$(LOGIC_ECO_DIR) REPORTS_DIR=$(LOGIC_ECO_DIR)/reports LOGIC_ECO_FROM=timing \
	    LOGIC_ECO_ROUND=$$round LOGIC_ECO_ROUNDS=$(LOGIC_ECO_ROUNDS) \
	    $(PNR_RUN) -log $(LOGIC_ECO_DIR)/logs/eco_logic_timing_$$round.log flow/eco_logic.tcl \
	    || { mv $@ $(LOGIC_ECO_DIR)/6_final_timing_failed.odb; exit 1; }; \
	  test -e $(LOGIC_ECO_DIR)/eco_logic_repaired || break; \
	done

# GDS through the base's own step, as the queue-overflow ECO makes its own
eco-logic: eco-logic-gds
eco-logic-gds: $(LOGIC_ECO_DIR)/6_final.odb
	test $(LOGIC_ECO_DIR)/6_final.gds -nt $(LOGIC_ECO_DIR)/6_final.odb || rm -f $(LOGIC_ECO_DIR)/6_final.gds
	$(MAKE) -o $(LOGIC_ECO_DIR)/6_final.odb RESULTS_DIR=$(LOGIC_ECO_DIR) $(LOGIC_ECO_DIR)/6_final.gds

# Routed layout checks and the scan shift through every chain
eco-logic-check: $(LOGIC_ECO_DIR)/6_final.odb
	python3 flow/check_layout.py --routed --def $(LOGIC_ECO_DIR)/6_final.def --config flow/flow.mk --lef $(TECH_LEF) $(CELL_LEFS) \
	  | tee $(LOGIC_ECO_DIR)/reports/6_final_layout_check.txt

eco-logic-dft: $(LOGIC_ECO_DIR)/6_final.odb
	$(MAKE) scan-shift SCAN_NET=$(LOGIC_ECO_DIR)/6_final.v DFT_DIR=$(LOGIC_ECO_DIR)/dft DFT_CACHE=$(LOGIC_ECO_DIR)/dft/cache
