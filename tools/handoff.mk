# Hand-off views

# The release is made from the ECO's routed layout; point HANDOFF_FROM at
# another layout folder to make the views of that one
HANDOFF_FROM     ?= $(BUILD)/eco
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_RUN_NAME ?= grid-eco
HANDOFF_THREADS  ?= 3
HANDOFF_PNR       = $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_MODES     = func shift capture bist
HANDOFF_CORNERS   = slow typ fast
HANDOFF_ENV       = HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
BOND_LEF          = $(filter %/$(IO_BONDPAD_NAME).lef,$(CELL_LEFS))

.PHONY: handoff handoff-bad handoff-pads

# Every view is made again from an empty folder, so that none is left over
# from an earlier layout. Each laypnr session loads one corner or one mode.
handoff:
	@for file in 6_final.odb 6_final.gds; do \
	  test -s $(HANDOFF_FROM)/$$file || { echo "FAIL handoff: no $(HANDOFF_FROM)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	$(HANDOFF_ENV) $(HANDOFF_PNR) -log $(HANDOFF_WORK)/views.log flow/handoff_views.tcl | grep -E '^(handoff:|Error|\[ERROR)'
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) MLAT_MODE=$$mode $(HANDOFF_PNR) -log $(HANDOFF_WORK)/sdc_$$mode.log flow/handoff_sdc.tcl \
	    | grep -E '^(handoff:|Error|\[ERROR)' || exit 1; \
	done
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_WORK)/model_func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(HANDOFF_PNR) -log $(HANDOFF_WORK)/model_$$corner.log flow/handoff_model.tcl \
	    | grep -E '^(handoff:|Error|\[ERROR)' || exit 1; \
	done
	rm -f $(HANDOFF_WORK)/nominal.spef
	python3 flow/handoff_manifest.py --top $(TOP) $(HANDOFF_DIR)

# The manifest must refuse a view folder with one view missing and one empty
handoff-bad:
	@echo "handoff-bad: the manifest must refuse tests/cases/handoff_views_bad"
	@rm -rf $(BUILD)/handoff-bad && mkdir -p $(BUILD)/handoff-bad
	! python3 flow/handoff_manifest.py --top $(TOP) --out $(BUILD)/handoff-bad/MANIFEST.txt \
	  tests/cases/handoff_views_bad > $(BUILD)/handoff-bad/manifest.txt
	@cat $(BUILD)/handoff-bad/manifest.txt
	grep -q '^FAIL missing: $(TOP)_typ.spef$$' $(BUILD)/handoff-bad/manifest.txt
	grep -q '^FAIL empty: $(TOP)_pg.v$$' $(BUILD)/handoff-bad/manifest.txt
	test ! -e $(BUILD)/handoff-bad/MANIFEST.txt
	@echo "PASS handoff-bad: the missing and the empty view were refused"

# Bond pad table of the hand-off document, from the layout's DEF
handoff-pads:
	python3 flow/handoff_pads.py --def $(HANDOFF_FROM)/6_final.def --lef $(BOND_LEF) \
	  --run $(HANDOFF_RUN_NAME) > doc/handoff_pads.rst
