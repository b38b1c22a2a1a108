# Workload activity for the IR bound

IR_SIM_THREADS ?= 3
IR_SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                tests/scan/bondpad_70x70.v

# Run the workload on the routed netlist, with the monitor around the bench.
# The simulator writes every net's activity over the whole run, and the
# monitor writes the toggles and cycles high of each unit net inside its
# unit's jobs. The netlist runs without timing, so glitches are not counted.
$(IR_DIR)/counts.txt: $(IR_DIR)/ir_probe.sv $(IR_NETLIST) tb/mlat_tb.sv $(wildcard tests/cases/workload.*)
	rm -f $@ $(IR_DIR)/workload.saif
	poppy sim --threads $(IR_SIM_THREADS) --build-threads $(IR_SIM_THREADS) --cache $(IR_DIR)/cache \
	  --timescale 1ps/1ps -nospecify -DFUNCTIONAL --top ir_probe $(IR_SIM_MODELS) $(IR_NETLIST) \
	  tb/mlat_tb.sv $(IR_DIR)/ir_probe.sv +test=workload +ir_counts=$@ \
	  --activity $(IR_DIR)/workload.saif --activity-scope ir_probe.bench.dut \
	  > $(IR_DIR)/simulation.log 2>&1
	grep -h 'BENCH' $(IR_DIR)/simulation.log
	grep -q '^BENCH PASS' $(IR_DIR)/simulation.log
	test -s $(IR_DIR)/workload.saif
