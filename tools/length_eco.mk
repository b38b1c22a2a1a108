# Overlap-length ECO: synthesis of the patched copy and the sweep in the simulator

LENGTH_SYNTH_DIR := $(LENGTH_DIR)/synth
LENGTH_SYNTH_NET := $(LENGTH_SYNTH_DIR)/$(TOP).v

.PHONY: length-eco-synth

# Synthesize the patched copy as the base is synthesized
length-eco-synth: $(LENGTH_SYNTH_NET)
$(LENGTH_SYNTH_NET): $(LENGTH_SRC)/design.json $(SDC) tools/synth.tcl tools/strip_arcs.tcl
	@mkdir -p $(LENGTH_SYNTH_DIR)/kit
	tclsh tools/strip_arcs.tcl sg13g2_IOPadAnalog $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(LENGTH_SYNTH_DIR)/kit/sg13g2_io_slow_1p08V_3p0V_125C.lib
	gatesyn --run-record $(LENGTH_SYNTH_DIR)/run.txt tools/synth.tcl $(LENGTH_SYNTH_DIR) $(LENGTH_SRC)/files.f $(TOP) 2>&1 \
	  | tee $(LENGTH_SYNTH_DIR)/synth.log
	gatesyn counts $(LIB_FLAGS) --top $(TOP) -o $(LENGTH_SYNTH_DIR)/counts.txt $@
	tclsh tools/cell_summary.tcl $(LENGTH_SYNTH_DIR)/counts.txt $(LENGTH_SYNTH_DIR)/timing.txt | tee $(LENGTH_SYNTH_DIR)/summary.txt


SWEEP_NAMES = $(patsubst %.truth.txt,%,$(notdir $(wildcard $(1)/sweep_*.truth.txt)))
SWEEP_JOBS ?= 4
SWEEP_SIM = poppy sim --threads 2 --build-threads 8 --cache $(3)/cache --timescale 1ps/1ps -nospecify -DFUNCTIONAL \
  --two-state=random:1 --two-state-module mlat_chip --top mlat_tb $(BENCH_MODELS) \
  $(shell grep -v '^\s*\(//\|#\|$$\)' $(1)/files.f) $(1)/tb/mlat_tb.sv

# Run every sweep case of a copy: $(1) copy, $(2) its cases, $(3) log folder.
# The first run builds the simulation that the others share. The simulator's
# exit code is not read, since the testbench reports BENCH FAIL without
# stopping; the length check fails a run that gave no verdict.
define sweep_runs
	rm -rf $(3) && mkdir -p $(3)
	test -n "$(call SWEEP_NAMES,$(2))"
	-$(SWEEP_SIM) +test=$(firstword $(call SWEEP_NAMES,$(2))) > $(3)/$(firstword $(call SWEEP_NAMES,$(2))).log 2>&1
	echo $(wordlist 2,999,$(call SWEEP_NAMES,$(2))) | tr ' ' '\n' | \
	  xargs -P $(SWEEP_JOBS) -I RUN sh -c '$(SWEEP_SIM) +test=RUN > $(3)/RUN.log 2>&1; echo "sweep: RUN done"'
	grep -H '^BENCH' $(3)/*.log
endef

.PHONY: length-sweep length-sweep-base

# Every offset, amplitude pair and length of the sweep on the patched RTL
length-sweep: $(LENGTH_SRC)/design.json
	$(call sweep_runs,$(LENGTH_SRC),$(LENGTH_CASES),$(LENGTH_DIR)/sweep)
	python3 $(LENGTH_SRC)/model/sweep_check.py --cases $(LENGTH_CASES) --logs $(LENGTH_DIR)/sweep \
	  --summary $(LENGTH_DIR)/sweep/summary.txt $(call SWEEP_NAMES,$(LENGTH_CASES))

# The same sweep on release 1.2's RTL must find wrong lengths. Its records
# also differ from the patched model's, so the bench fails every run there.
length-sweep-base: $(SWEEP_BASE_SRC)/files.f
	$(call sweep_runs,$(SWEEP_BASE_SRC),$(LENGTH_CASES),$(LENGTH_DIR)/sweep-base)
	! python3 $(SWEEP_BASE_SRC)/model/sweep_check.py --cases $(LENGTH_CASES) --logs $(LENGTH_DIR)/sweep-base \
	  --summary $(LENGTH_DIR)/sweep-base/summary.txt $(call SWEEP_NAMES,$(LENGTH_CASES))
	grep -q '^runs .* wrong lengths [1-9]' $(LENGTH_DIR)/sweep-base/summary.txt
	@echo "length-sweep-base: the sweep found wrong lengths on release 1.2's RTL"
