# Scan shift and reset simulations

DFT_DIR      ?= $(BUILD)/dft
DFT_THREADS  ?= 3
DFT_CACHE    ?= $(BUILD)/dft/cache
SIM          := poppy sim --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) --cache $(DFT_CACHE)
SCAN_NET     ?= $(RESULTS_DIR)/3_place.v
SCAN_COUNT   ?= $(or $(SCAN_CHAINS),8)
CELL_LIB     := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
RESET_ROOT   ?= .

.PHONY: dft dft-bad scan-shift scan-shift-bad reset-x reset-x-bad

dft: scan-shift reset-x

dft-bad: scan-shift-bad reset-x-bad

# Trace the chains of the placed netlist, then shift through each of them.
# The netlist runs on the kit's own cell models without timing, which keeps
# the flops on muxed and gated clocks in step with the rest.
scan-shift:
	@mkdir -p $(DFT_DIR)
	tclsh tests/scan/trace_chains.tcl $(SCAN_NET) $(SCAN_COUNT) $(DFT_DIR)/chains.txt | tee $(DFT_DIR)/trace.log
	$(SIM) -nospecify -DFUNCTIONAL --top scan_shift_tb $(CELL_LIB) $(SRAM_MODELS) \
	  tests/scan/bondpad_70x70.v $(SCAN_NET) tests/scan/scan_shift_tb.sv \
	  +chains=$(DFT_DIR)/chains.txt 2>&1 | tee $(DFT_DIR)/scan_shift.log | grep -v 'warning:'

# Each bad netlist must fail the scan shift check
SCAN_CASES := $(basename $(notdir $(wildcard tests/cases/scan_*.sed)))

scan-shift-bad:
	@for case in $(SCAN_CASES); do \
	  echo "scan-shift-bad: $$case must fail"; \
	  mkdir -p $(DFT_DIR)/$$case; \
	  sed -f tests/cases/$$case.sed $(SCAN_NET) > $(DFT_DIR)/$$case/netlist.v; \
	  if cmp -s $(SCAN_NET) $(DFT_DIR)/$$case/netlist.v; then \
	    echo "FAIL scan-shift-bad: $$case changes nothing in $(SCAN_NET)"; exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory scan-shift SCAN_NET=$(DFT_DIR)/$$case/netlist.v DFT_DIR=$(DFT_DIR)/$$case \
	       > $(DFT_DIR)/$$case/make.log 2>&1; then \
	    echo "FAIL scan-shift-bad: $$case passed the scan shift check"; exit 1; \
	  fi; \
	  grep -h '^FAIL\|fails,' $(DFT_DIR)/$$case/make.log; \
	done
	@echo "PASS scan-shift-bad: every bad netlist was rejected"

# Reset the RTL from an unknown state and watch the control outputs
reset-x:
	@mkdir -p $(DFT_DIR)
	$(SIM) -DFUNCTIONAL --top reset_x_tb $(CELL_MODELS) $(addprefix $(RESET_ROOT)/,$(RTL_FILES)) \
	  tests/reset/reset_x_tb.sv +dump=$(DFT_DIR)/reset_state.vcd 2>&1 | tee $(DFT_DIR)/reset_x.log | grep -v 'warning:'
	tclsh tests/reset/unknown_state.tcl $(DFT_DIR)/reset_state.vcd | tee $(DFT_DIR)/unknown_state.txt | tail -1

# A flop without its reset must fail the reset check
reset-x-bad:
	@echo "reset-x-bad: reset_x_unreset_flop must fail"
	@rm -rf $(DFT_DIR)/reset_bad && mkdir -p $(DFT_DIR)/reset_bad
	cp -r rtl $(DFT_DIR)/reset_bad/
	patch -s -d $(DFT_DIR)/reset_bad -p1 < tests/cases/reset_x_unreset_flop.patch
	@if $(MAKE) --no-print-directory reset-x RESET_ROOT=$(DFT_DIR)/reset_bad DFT_DIR=$(DFT_DIR)/reset_bad \
	     > $(DFT_DIR)/reset_bad/make.log 2>&1; then \
	  echo "FAIL reset-x-bad: the RTL without a reset passed the reset check"; exit 1; \
	fi
	@grep -h '^FAIL\|unknown:' $(DFT_DIR)/reset_bad/make.log | head -3
	@echo "PASS reset-x-bad: the flop without a reset was caught"
