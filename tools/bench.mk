# Testbench on a bad case

BENCH_BAD_DIR ?= $(BUILD)/bench-bad
BENCH_THREADS ?= 3
BENCH_MODELS   = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 tests/scan/bondpad_70x70.v

.PHONY: bench-bad

# The hold_bad case never clears the output hold and asks for the records in
# reverse order, so the testbench must fail on a record started while the hold
# is set and on the order. The simulator's exit code is not read, since the
# testbench reports BENCH FAIL without stopping; a crash leaves no such line.
bench-bad:
	@mkdir -p $(BENCH_BAD_DIR)
	@echo "bench-bad: the testbench must fail the hold_bad case"
	-poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_BAD_DIR)/cache \
	  --timescale 1ps/1ps -nospecify -DFUNCTIONAL --two-state=random:1 --two-state-module mlat_chip --top mlat_tb $(BENCH_MODELS) $(RTL_FILES) tb/mlat_tb.sv \
	  +test=hold_bad > $(BENCH_BAD_DIR)/hold_bad.log 2>&1
	grep -h 'BENCH' $(BENCH_BAD_DIR)/hold_bad.log
	grep -q '^BENCH FAIL' $(BENCH_BAD_DIR)/hold_bad.log
	grep -q 'ERROR a record started while the output hold was set' $(BENCH_BAD_DIR)/hold_bad.log
	grep -q 'ERROR record [0-9]* left ahead of record 0' $(BENCH_BAD_DIR)/hold_bad.log
	@echo "bench-bad: the testbench failed the hold_bad case on the hold and on the order"

# First-bit overlap sweep on the RTL: every origin offset from o+201 to
# o+399, five amplitude pairs, long and short earlier replies. The bench
# reads its cases from the project's folder, so a copy of it is pointed at
# the sweep's. The simulator's exit code is not read, since the testbench
# reports BENCH FAIL without stopping; the length check fails a run that
# gave no verdict.
SWEEP_DIR   ?= $(BUILD)/sweep
SWEEP_CASES  = $(SWEEP_DIR)/cases
SWEEP_JOBS  ?= 4
SWEEP_NAMES  = $(patsubst %.truth.txt,%,$(notdir $(wildcard $(SWEEP_CASES)/sweep_*.truth.txt)))
SWEEP_SIM    = poppy sim --threads 2 --build-threads 8 --cache $(SWEEP_DIR)/cache --timescale 1ps/1ps -nospecify -DFUNCTIONAL \
  --two-state=random:1 --two-state-module mlat_chip --top mlat_tb $(BENCH_MODELS) $(RTL_FILES) $(SWEEP_DIR)/mlat_tb.sv

.PHONY: sweep sweep-cases

sweep-cases: $(SWEEP_DIR)/mlat_tb.sv
$(SWEEP_DIR)/mlat_tb.sv: model/generate.py model/mlat_model.py model/scenario.py model/modes.py tb/mlat_tb.sv
	rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_CASES)
	python3 model/generate.py --out $(SWEEP_CASES) --jobs 8 sweep
	sed 's|"tests/cases/"|"$(SWEEP_CASES)/"|' tb/mlat_tb.sv > $@.new
	grep -q '"$(SWEEP_CASES)/"' $@.new
	mv $@.new $@

# The first run builds the simulation that the others share
sweep: sweep-cases
	rm -rf $(SWEEP_DIR)/logs && mkdir -p $(SWEEP_DIR)/logs
	test -n "$(SWEEP_NAMES)"
	-$(SWEEP_SIM) +test=$(firstword $(SWEEP_NAMES)) > $(SWEEP_DIR)/logs/$(firstword $(SWEEP_NAMES)).log 2>&1
	echo $(wordlist 2,999,$(SWEEP_NAMES)) | tr ' ' '\n' | \
	  xargs -P $(SWEEP_JOBS) -I RUN sh -c '$(SWEEP_SIM) +test=RUN > $(SWEEP_DIR)/logs/RUN.log 2>&1; echo "sweep: RUN done"'
	grep -H '^BENCH' $(SWEEP_DIR)/logs/*.log
	python3 model/sweep_check.py --cases $(SWEEP_CASES) --logs $(SWEEP_DIR)/logs \
	  --summary $(SWEEP_DIR)/summary.txt $(SWEEP_NAMES)
