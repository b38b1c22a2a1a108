{
  "top": "mlat_chip",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_sample_bank.sv",
    "rtl/sram_record_bank.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_analog.sv",
    "rtl/pad_supply.sv",
    "rtl/adc_capture.sv",
    "rtl/sample_buffer.sv",
    "rtl/cfar.sv",
    "rtl/preamble_detect.sv",
    "rtl/channel.sv",
    "rtl/decoder_slot.sv",
    "rtl/job_entry.sv",
    "rtl/reply_tracker.sv",
    "rtl/reply_collector.sv",
    "rtl/slot_pool.sv",
    "rtl/resolver_front_end.sv",
    "rtl/resolver_back_end.sv",
    "rtl/garble_resolver.sv",
    "rtl/record_queue.sv",
    "rtl/output_port.sv",
    "rtl/timebase.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/mlat_core.sv",
    "rtl/mlat_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.511,
      "target_ns": 8.511
    },
    {
      "port": "adc0_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "adc2_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "adc3_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mlat_tb",
    "files": [
      "tb/mlat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/formats.stim.hex",
      "tests/cases/formats.levels.hex",
      "tests/cases/formats.records.hex",
      "tests/cases/workload.stim.hex",
      "tests/cases/workload.levels.hex",
      "tests/cases/workload.records.hex",
      "tests/cases/overlaps.stim.hex",
      "tests/cases/overlaps.levels.hex",
      "tests/cases/overlaps.records.hex",
      "tests/cases/clocks.stim.hex",
      "tests/cases/clocks.levels.hex",
      "tests/cases/clocks.records.hex",
      "tests/cases/timebase.stim.hex",
      "tests/cases/timebase.levels.hex",
      "tests/cases/timebase.records.hex",
      "tests/cases/capture.stim.hex",
      "tests/cases/capture.levels.hex",
      "tests/cases/capture.records.hex",
      "tests/cases/spi.stim.hex",
      "tests/cases/spi.levels.hex",
      "tests/cases/spi.records.hex",
      "tests/cases/bist.stim.hex",
      "tests/cases/bist.levels.hex",
      "tests/cases/bist.records.hex",
      "tests/cases/pool.stim.hex",
      "tests/cases/pool.levels.hex",
      "tests/cases/pool.records.hex",
      "tests/cases/threshold.stim.hex",
      "tests/cases/threshold.levels.hex",
      "tests/cases/threshold.records.hex",
      "tests/cases/queue.stim.hex",
      "tests/cases/queue.levels.hex",
      "tests/cases/queue.records.hex",
      "tests/cases/pps.stim.hex",
      "tests/cases/pps.levels.hex",
      "tests/cases/pps.records.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=workload",
      "+test=overlaps",
      "+test=clocks",
      "+test=timebase",
      "+test=capture",
      "+test=spi",
      "+test=bist",
      "+test=pool",
      "+test=threshold",
      "+test=queue",
      "+test=pps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlat_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mlat_chip.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
