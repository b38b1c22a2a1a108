# Patched testbench on the base RTL

ECO_BENCH_BAD_DIR ?= $(BUILD)/eco-bench-bad

# The base RTL reads STATUS[11] as 0, so the queue run of the patched
# testbench must fail at the first read after a drop. The simulator's exit
# code is not read, since the testbench reports BENCH FAIL without stopping.
eco-bench-bad: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BENCH_BAD_DIR)
	@echo "eco-bench-bad: the patched testbench must fail the queue run on the base RTL"
	-poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(ECO_BENCH_BAD_DIR)/cache \
	  --timescale 1ps/1ps -nospecify -DFUNCTIONAL --two-state=random:1 --two-state-module mlat_chip --top mlat_tb \
	  $(BENCH_MODELS) $(RTL_FILES) $(ECO_SRC)/tb/mlat_tb.sv +test=queue > $(ECO_BENCH_BAD_DIR)/queue.log 2>&1
	grep -h 'BENCH' $(ECO_BENCH_BAD_DIR)/queue.log
	grep -q '^BENCH FAIL' $(ECO_BENCH_BAD_DIR)/queue.log
	grep -q '^BENCH FAIL .*first: register 02 read [0-9a-f]*, expected 00000800 under mask 00000800' $(ECO_BENCH_BAD_DIR)/queue.log
	@echo "eco-bench-bad: the patched testbench failed the queue run on the overflow bit"
