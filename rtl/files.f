rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_mux.sv
rtl/sram_sample_bank.sv
rtl/sram_record_bank.sv
rtl/pad_input.sv
rtl/pad_output.sv
rtl/pad_analog.sv
rtl/pad_supply.sv
rtl/adc_capture.sv
rtl/sample_buffer.sv
rtl/cfar.sv
rtl/preamble_detect.sv
rtl/channel.sv
rtl/decoder_slot.sv
rtl/job_entry.sv
rtl/reply_tracker.sv
rtl/reply_collector.sv
rtl/slot_pool.sv
rtl/resolver_front_end.sv
rtl/resolver_back_end.sv
rtl/garble_resolver.sv
rtl/record_queue.sv
rtl/output_port.sv
rtl/timebase.sv
rtl/spi_slave.sv
rtl/reg_file.sv
rtl/mbist.sv
rtl/mlat_core.sv
rtl/mlat_chip.sv
