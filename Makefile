# Koszalite-MLAT build

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP      := mlat_chip
BUILD    := build
RTL_LIST := rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(//\|#\|$$\)' $(RTL_LIST))
SDC      := constraints/mlat_chip.sdc
SIGNOFF  := signoff/$(TOP).toml

.PHONY: all early design signoff clean

all: synth

# Synthesis and equivalence
include tools/tools.mk

# Layout targets (floorplan, place, cts, route, final) from the layout scripts
-include flow/flow.mk

# Check the constraints of every mode on the synthesized netlist
early: $(SYNTH_NET)
	signoff run $(SIGNOFF) --early $(SYNTH_NET) --out $(BUILD)/signoff-early -j 4

# Check design.json against the sources
design:
	signoff run $(SIGNOFF) --only lock,design --out $(BUILD)/signoff-design

# Run every check
signoff:
	signoff run $(SIGNOFF) -j 4

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-design
