// MLAT core

module mlat_core #(
  parameter int N_SLOTS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic       adc0_clk,
  input  logic [4:0] adc0_d,
  input  logic       adc1_clk,
  input  logic [4:0] adc1_d,
  input  logic       adc2_clk,
  input  logic [4:0] adc2_d,
  input  logic       adc3_clk,
  input  logic [4:0] adc3_d,
  input  logic       pps,

  output logic       rec_clk,
  output logic [7:0] rec_data,
  output logic       rec_valid,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq
);

  logic [3:0]       adc_clk_pin;
  logic [3:0][4:0]  adc_d_pin;
  logic [3:0]       adc_clk;
  logic             sclk;

  assign adc_clk_pin = {adc3_clk, adc2_clk, adc1_clk, adc0_clk};
  assign adc_d_pin = {adc3_d, adc2_d, adc1_d, adc0_d};

  // Replace every other clock by clk in test mode
  for (genvar c = 0; c < 4; c++) begin : g_adc_clock
    clock_mux u_adc_clock_mux (
      .clk0    (adc_clk_pin[c]),
      .clk1    (clk),
      .select  (test_mode),
      .clk_out (adc_clk[c])
    );
  end

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sclk)
  );

  logic rst_n_sync;
  logic core_rst_n;

  // Take the core reset straight from the pad in test mode, because scan
  // shift through the synchronizer would otherwise reset the core.
  reset_synchronizer u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (rst_n_sync)
  );

  reset_mux u_core_reset_mux (
    .functional_rst_n (rst_n_sync),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (core_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  logic [7:0][7:0] compand_base;
  logic [7:0][5:0] compand_slope;
  logic [7:0]      cfar_offset;
  logic [7:0]      half_amp;
  logic [7:0]      retrigger;
  logic [7:0]      conf_diff;
  logic [7:0]      conf_agree;
  logic [25:0]     nominal_samples;
  logic [25:0]     tol_samples;
  logic [27:0]     nominal_cycles;
  logic [27:0]     tol_cycles;
  logic            seconds_write;
  logic [17:0]     seconds_wdata;
  logic [17:0]     seconds;
  logic            datapath_reset;
  logic            output_hold;
  logic [3:0]      capture_reset;

  logic            bist_hold;
  logic            bist_start;
  logic            bist_busy;
  logic            bist_done;
  logic            bist_done_event;
  logic [9:0]      bist_fail;
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [8:0]      bist_addr;
  logic [63:0]     bist_din;
  logic [7:0][63:0] sample_bist_dout;
  logic            queue_bist_a_men;
  logic            queue_bist_a_wen;
  logic            queue_bist_b_men;
  logic            queue_bist_b_ren;
  logic [63:0]     queue_bist_dout;

  logic [3:0]        chip_valid;
  logic [3:0][15:0]  chip_sn;
  logic [3:0][12:0]  chip_sum;
  logic [3:0][7:0]   chip_sample;
  logic [3:0][15:0]  committed_sn;
  logic [3:0]        det_valid;
  logic [3:0][15:0]  det_origin;
  logic [3:0][7:0]   det_ref;
  logic [3:0][47:0]  det_stamp;
  logic [3:0]        det_time_valid;
  logic [3:0]        time_valid;
  logic [3:0]        sample_dropped;
  logic [3:0]        channel_pps_missing;
  logic [3:0]        pps_flag;
  logic [3:0][25:0]  pps_period;
  logic [3:0]        reply_active;
  logic [3:0][7:0]   reply_ref;
  logic [3:0]        rd_req;
  logic [3:0][8:0]   rd_row;
  logic [3:0]        rd_gnt;
  logic [3:0]        rd_rvalid;
  logic [3:0][127:0] rd_rdata;

  // Channels
  for (genvar c = 0; c < 4; c++) begin : g_channel
    channel #(.CH(c)) u_channel (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .rst_n_async     (rst_n),
      .adc_clk         (adc_clk[c]),
      .adc_d           (adc_d_pin[c]),
      .pps             (pps),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .capture_reset   (capture_reset[c]),
      .compand_base    (compand_base),
      .compand_slope   (compand_slope),
      .cfar_offset     (cfar_offset),
      .half_amp        (half_amp),
      .retrigger       (retrigger),
      .reply_active    (reply_active[c]),
      .reply_ref       (reply_ref[c]),
      .nominal_samples (nominal_samples),
      .tol_samples     (tol_samples),
      .core_seconds    (seconds),
      .rd_req          (rd_req[c]),
      .rd_row          (rd_row[c]),
      .rd_gnt          (rd_gnt[c]),
      .rd_rvalid       (rd_rvalid[c]),
      .rd_rdata        (rd_rdata[c]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_din        (bist_din),
      .bist_dout0      (sample_bist_dout[2 * c]),
      .bist_dout1      (sample_bist_dout[2 * c + 1]),
      .chip_valid      (chip_valid[c]),
      .chip_sn         (chip_sn[c]),
      .chip_sum        (chip_sum[c]),
      .chip_sample     (chip_sample[c]),
      .committed_sn    (committed_sn[c]),
      .det_valid       (det_valid[c]),
      .det_origin      (det_origin[c]),
      .det_ref         (det_ref[c]),
      .det_stamp       (det_stamp[c]),
      .det_time_valid  (det_time_valid[c]),
      .time_valid      (time_valid[c]),
      .sample_dropped  (sample_dropped[c]),
      .pps_missing     (channel_pps_missing[c]),
      .pps_flag        (pps_flag[c]),
      .pps_period      (pps_period[c])
    );
  end

  logic              slot_drop;
  logic              overlap;
  logic [15:0]       cycle_count;
  logic [3:0]        job_valid;
  logic [3:0]        job_start;
  logic [3:0]        job_done;
  logic [3:0][15:0]  job_origin;
  logic [3:0]        job_long;
  logic [3:0][7:0]   job_ref;
  logic [3:0][7:0]   job_other_ref;
  logic [3:0][47:0]  job_stamp;
  logic [3:0]        job_time_valid;
  logic [3:0][15:0]  job_ready_time;
  logic              slot_record_valid;
  logic [1:0]        slot_record_channel;
  logic              slot_record_long;
  logic              slot_record_time_valid;
  logic [7:0]        slot_record_ref;
  logic [47:0]       slot_record_stamp;
  logic [7:0]        slot_record_low_count;
  logic [34:0]       slot_record_candidate_index;
  logic [2:0]        slot_record_candidate_count;
  logic [7:0]        slot_record_chunk;
  logic              slot_record_shift;
  logic              slot_record_release;

  // Decoder slots
  slot_pool #(.N_SLOTS(N_SLOTS)) u_slot_pool (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .scan_en                     (scan_en),
    .datapath_reset              (datapath_reset),
    .capture_reset               (capture_reset),
    .chip_valid                  (chip_valid),
    .chip_sn                     (chip_sn),
    .chip_sum                    (chip_sum),
    .chip_sample                 (chip_sample),
    .committed_sn                (committed_sn),
    .det_valid                   (det_valid),
    .det_origin                  (det_origin),
    .det_ref                     (det_ref),
    .det_stamp                   (det_stamp),
    .det_time_valid              (det_time_valid),
    .retrigger                   (retrigger),
    .conf_diff                   (conf_diff),
    .conf_agree                  (conf_agree),
    .half_amp                    (half_amp),
    .reply_active                (reply_active),
    .reply_ref                   (reply_ref),
    .slot_drop                   (slot_drop),
    .overlap                     (overlap),
    .cycle_count                 (cycle_count),
    .job_valid                   (job_valid),
    .job_start                   (job_start),
    .job_done                    (job_done),
    .job_origin                  (job_origin),
    .job_long                    (job_long),
    .job_ref                     (job_ref),
    .job_other_ref               (job_other_ref),
    .job_stamp                   (job_stamp),
    .job_time_valid              (job_time_valid),
    .job_ready_time              (job_ready_time),
    .slot_record_valid           (slot_record_valid),
    .slot_record_channel         (slot_record_channel),
    .slot_record_long            (slot_record_long),
    .slot_record_time_valid      (slot_record_time_valid),
    .slot_record_ref             (slot_record_ref),
    .slot_record_stamp           (slot_record_stamp),
    .slot_record_low_count       (slot_record_low_count),
    .slot_record_candidate_index (slot_record_candidate_index),
    .slot_record_candidate_count (slot_record_candidate_count),
    .slot_record_chunk           (slot_record_chunk),
    .slot_record_shift           (slot_record_shift),
    .slot_record_release         (slot_record_release)
  );

  logic         record_valid;
  logic         record_ready;
  logic [1:0]   record_channel;
  logic         record_long;
  logic         record_overlapped;
  logic         record_repair_attempted;
  logic [1:0]   record_bits_changed;
  logic         record_time_valid;
  logic [7:0]   record_ref;
  logic [47:0]  record_stamp;
  logic [23:0]  record_syndrome;
  logic [7:0]   record_low_conf;
  logic [111:0] record_bits;
  logic         record_stored;
  logic         redecode_valid;
  logic [15:0]  redecode_cycles;

  // Overlap resolution and record hand-off
  garble_resolver u_garble_resolver (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .datapath_reset              (datapath_reset),
    .capture_reset               (capture_reset),
    .half_amp                    (half_amp),
    .cycle_count                 (cycle_count),
    .job_valid                   (job_valid),
    .job_start                   (job_start),
    .job_done                    (job_done),
    .job_origin                  (job_origin),
    .job_long                    (job_long),
    .job_ref                     (job_ref),
    .job_other_ref               (job_other_ref),
    .job_stamp                   (job_stamp),
    .job_time_valid              (job_time_valid),
    .job_ready_time              (job_ready_time),
    .slot_record_valid           (slot_record_valid),
    .slot_record_channel         (slot_record_channel),
    .slot_record_long            (slot_record_long),
    .slot_record_time_valid      (slot_record_time_valid),
    .slot_record_ref             (slot_record_ref),
    .slot_record_stamp           (slot_record_stamp),
    .slot_record_low_count       (slot_record_low_count),
    .slot_record_candidate_index (slot_record_candidate_index),
    .slot_record_candidate_count (slot_record_candidate_count),
    .slot_record_chunk           (slot_record_chunk),
    .slot_record_shift           (slot_record_shift),
    .slot_record_release         (slot_record_release),
    .rd_req                      (rd_req),
    .rd_row                      (rd_row),
    .rd_gnt                      (rd_gnt),
    .rd_rvalid                   (rd_rvalid),
    .rd_rdata                    (rd_rdata),
    .rec_valid                   (record_valid),
    .rec_ready                   (record_ready),
    .rec_channel                 (record_channel),
    .rec_long                    (record_long),
    .rec_overlapped              (record_overlapped),
    .rec_repair_attempted        (record_repair_attempted),
    .rec_bits_changed            (record_bits_changed),
    .rec_time_valid              (record_time_valid),
    .rec_ref                     (record_ref),
    .rec_stamp                   (record_stamp),
    .rec_syndrome                (record_syndrome),
    .rec_low_conf                (record_low_conf),
    .rec_bits                    (record_bits),
    .redecode_valid              (redecode_valid),
    .redecode_cycles             (redecode_cycles)
  );

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_ready;

  // Record queue and output port
  record_queue u_record_queue (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .datapath_reset       (datapath_reset),
    .rec_valid            (record_valid),
    .rec_ready            (record_ready),
    .rec_channel          (record_channel),
    .rec_long             (record_long),
    .rec_overlapped       (record_overlapped),
    .rec_repair_attempted (record_repair_attempted),
    .rec_bits_changed     (record_bits_changed),
    .rec_time_valid       (record_time_valid),
    .rec_ref              (record_ref),
    .rec_stamp            (record_stamp),
    .rec_syndrome         (record_syndrome),
    .rec_low_conf         (record_low_conf),
    .rec_bits             (record_bits),
    .record_stored        (record_stored),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_last            (word_last),
    .word_ready           (word_ready),
    .bist_en              (bist_en),
    .bist_a_men           (queue_bist_a_men),
    .bist_a_wen           (queue_bist_a_wen),
    .bist_a_addr          (bist_addr),
    .bist_a_din           (bist_din),
    .bist_b_men           (queue_bist_b_men),
    .bist_b_ren           (queue_bist_b_ren),
    .bist_b_addr          (bist_addr),
    .bist_dout            (queue_bist_dout)
  );

  output_port u_output_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .datapath_reset (datapath_reset),
    .output_hold    (output_hold),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_ready     (word_ready),
    .rec_clk        (rec_clk),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid)
  );

  logic        pps_event;
  logic        pps_missing;

  // Time base
  timebase u_timebase (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pps            (pps),
    .nominal_cycles (nominal_cycles),
    .tol_cycles     (tol_cycles),
    .seconds_write  (seconds_write),
    .seconds_wdata  (seconds_wdata),
    .seconds        (seconds),
    .pps_event      (pps_event),
    .pps_missing    (pps_missing)
  );

  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // Host interface
  spi_slave u_spi_slave (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_async (rst_n),
    .spi_sclk    (sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  reg_file u_reg_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .compand_base        (compand_base),
    .compand_slope       (compand_slope),
    .cfar_offset         (cfar_offset),
    .half_amp            (half_amp),
    .retrigger           (retrigger),
    .conf_diff           (conf_diff),
    .conf_agree          (conf_agree),
    .nominal_samples     (nominal_samples),
    .tol_samples         (tol_samples),
    .nominal_cycles      (nominal_cycles),
    .tol_cycles          (tol_cycles),
    .seconds_write       (seconds_write),
    .seconds_wdata       (seconds_wdata),
    .seconds             (seconds),
    .datapath_reset      (datapath_reset),
    .capture_reset       (capture_reset),
    .output_hold         (output_hold),
    .bist_hold           (bist_hold),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_done_event     (bist_done_event),
    .bist_fail           (bist_fail),
    .time_valid          (time_valid),
    .channel_pps_missing (channel_pps_missing),
    .sample_dropped      (sample_dropped),
    .pps_period          (pps_period),
    .pps_event           (pps_event),
    .pps_missing         (pps_missing),
    .slot_drop           (slot_drop),
    .overlap             (overlap),
    .redecode_valid      (redecode_valid),
    .redecode_cycles     (redecode_cycles),
    .record_stored       (record_stored),
    .irq                 (irq)
  );

  // Memory self-test
  mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .sample_dout (sample_bist_dout),
    .queue_a_men (queue_bist_a_men),
    .queue_a_wen (queue_bist_a_wen),
    .queue_b_men (queue_bist_b_men),
    .queue_b_ren (queue_bist_b_ren),
    .queue_dout  (queue_bist_dout),
    .busy        (bist_busy),
    .done        (bist_done),
    .done_event  (bist_done_event),
    .fail        (bist_fail)
  );

endmodule
