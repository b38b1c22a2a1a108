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
