// Receive channel

module channel #(
  parameter int CH = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_n_async,
  input  logic            adc_clk,
  input  logic [4:0]      adc_d,
  input  logic            pps,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            capture_reset,

  input  logic [7:0][7:0] compand_base,
  input  logic [7:0][5:0] compand_slope,
  input  logic [7:0]      cfar_offset,
  input  logic [7:0]      half_amp,
  input  logic [7:0]      retrigger,
  input  logic            reply_active,
  input  logic [7:0]      reply_ref,
  input  logic [25:0]     nominal_samples,
  input  logic [25:0]     tol_samples,
  input  logic [17:0]     core_seconds,

  input  logic            rd_req,
  input  logic [8:0]      rd_row,
  output logic            rd_gnt,
  output logic            rd_rvalid,
  output logic [127:0]    rd_rdata,

  input  logic            bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [8:0]      bist_addr,
  input  logic [63:0]     bist_din,
  output logic [63:0]     bist_dout0,
  output logic [63:0]     bist_dout1,

  output logic            chip_valid,
  output logic [15:0]     chip_sn,
  output logic [12:0]     chip_sum,
  output logic [7:0]      chip_sample,
  output logic [15:0]     committed_sn,

  output logic            det_valid,
  output logic [15:0]     det_origin,
  output logic [7:0]      det_ref,
  output logic [47:0]     det_stamp,
  output logic            det_time_valid,

  output logic            time_valid,
  output logic            sample_dropped,
  output logic            pps_missing,
  output logic            pps_flag,
  output logic [25:0]     pps_period
);

  // Capture
  logic        sample_valid;
  logic [15:0] sample_sn;
  logic [7:0]  sample_y;
  logic [25:0] sub_count;
  logic [17:0] seconds;
  logic [17:0] previous_seconds;
  logic [25:0] previous_length;

  adc_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_async      (rst_n_async),
    .test_mode        (test_mode),
    .capture_reset    (capture_reset),
    .adc_clk          (adc_clk),
    .adc_d            (adc_d),
    .pps              (pps),
    .compand_base     (compand_base),
    .compand_slope    (compand_slope),
    .nominal_samples  (nominal_samples),
    .tol_samples      (tol_samples),
    .core_seconds     (core_seconds),
    .sample_valid     (sample_valid),
    .sample_sn        (sample_sn),
    .sample_y         (sample_y),
    .sub_count        (sub_count),
    .seconds          (seconds),
    .previous_seconds (previous_seconds),
    .previous_length  (previous_length),
    .time_valid       (time_valid),
    .sample_dropped   (sample_dropped),
    .pps_missing      (pps_missing),
    .pps_flag         (pps_flag),
    .pps_period       (pps_period)
  );

  // Buffer
  logic        edge_req;
  logic [9:0]  edge_word;
  logic        edge_gnt;
  logic        edge_rvalid;

  sample_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .capture_reset (capture_reset),
    .sample_valid  (sample_valid),
    .sample_sn     (sample_sn),
    .sample_y      (sample_y),
    .committed_sn  (committed_sn),
    .edge_req      (edge_req),
    .edge_word     (edge_word),
    .edge_gnt      (edge_gnt),
    .edge_rvalid   (edge_rvalid),
    .rd_req        (rd_req),
    .rd_row        (rd_row),
    .rd_gnt        (rd_gnt),
    .rd_rvalid     (rd_rvalid),
    .rd_rdata      (rd_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout0    (bist_dout0),
    .bist_dout1    (bist_dout1)
  );

  // Threshold
  logic        test_valid;
  logic [15:0] test_sn;
  logic [7:0]  test_y;
  logic [7:0]  threshold;

  cfar u_cfar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture_reset (capture_reset),
    .sample_valid  (sample_valid),
    .sample_sn     (sample_sn),
    .sample_y      (sample_y),
    .cfar_offset   (cfar_offset),
    .chip_valid    (chip_valid),
    .chip_sn       (chip_sn),
    .chip_sum      (chip_sum),
    .chip_sample   (chip_sample),
    .test_valid    (test_valid),
    .test_sn       (test_sn),
    .test_y        (test_y),
    .threshold     (threshold)
  );

  // Detection
  preamble_detect u_detect (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .capture_reset    (capture_reset),
    .test_valid       (test_valid),
    .test_sn          (test_sn),
    .test_y           (test_y),
    .threshold        (threshold),
    .half_amp         (half_amp),
    .retrigger        (retrigger),
    .reply_active     (reply_active),
    .reply_ref        (reply_ref),
    .sample_sn        (sample_sn),
    .sub_count        (sub_count),
    .seconds          (seconds),
    .previous_seconds (previous_seconds),
    .previous_length  (previous_length),
    .time_valid       (time_valid),
    .committed_sn     (committed_sn),
    .edge_req         (edge_req),
    .edge_word        (edge_word),
    .edge_gnt         (edge_gnt),
    .edge_rvalid      (edge_rvalid),
    .read_data        (rd_rdata),
    .det_valid        (det_valid),
    .det_origin       (det_origin),
    .det_ref          (det_ref),
    .det_stamp        (det_stamp),
    .det_time_valid   (det_time_valid)
  );

endmodule
