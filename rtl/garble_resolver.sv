// Garble resolver

module garble_resolver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              datapath_reset,
  input  logic [3:0]        capture_reset,
  input  logic [7:0]        half_amp,
  input  logic [15:0]       cycle_count,
  input  logic [3:0]        job_valid,
  output logic [3:0]        job_start,
  output logic [3:0]        job_done,
  input  logic [3:0][15:0]  job_origin,
  input  logic [3:0]        job_long,
  input  logic [3:0][7:0]   job_ref,
  input  logic [3:0][7:0]   job_other_ref,
  input  logic [3:0][47:0]  job_stamp,
  input  logic [3:0]        job_time_valid,
  input  logic [3:0][15:0]  job_ready_time,
  input  logic              slot_record_valid,
  input  logic [1:0]        slot_record_channel,
  input  logic              slot_record_long,
  input  logic              slot_record_time_valid,
  input  logic [7:0]        slot_record_ref,
  input  logic [47:0]       slot_record_stamp,
  input  logic [7:0]        slot_record_low_count,
  input  logic [34:0]       slot_record_candidate_index,
  input  logic [2:0]        slot_record_candidate_count,
  input  logic [7:0]        slot_record_chunk,
  output logic              slot_record_shift,
  output logic              slot_record_release,
  output logic [3:0]        rd_req,
  output logic [3:0][8:0]   rd_row,
  input  logic [3:0]        rd_gnt,
  input  logic [3:0]        rd_rvalid,
  input  logic [3:0][127:0] rd_rdata,
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [1:0]        rec_channel,
  output logic              rec_long,
  output logic              rec_overlapped,
  output logic              rec_repair_attempted,
  output logic [1:0]        rec_bits_changed,
  output logic              rec_time_valid,
  output logic [7:0]        rec_ref,
  output logic [47:0]       rec_stamp,
  output logic [23:0]       rec_syndrome,
  output logic [7:0]        rec_low_conf,
  output logic [111:0]      rec_bits,
  output logic              redecode_valid,
  output logic [15:0]       redecode_cycles
);

  logic [4:0]        source_valid;
  logic [4:0][1:0]   source_channel;
  logic [4:0]        source_long;
  logic [4:0]        source_overlapped;
  logic [4:0]        source_time_valid;
  logic [4:0][7:0]   source_ref;
  logic [4:0][47:0]  source_stamp;
  logic [4:0][7:0]   source_low_count;
  logic [4:0][34:0]  source_candidate_index;
  logic [4:0][2:0]   source_candidate_count;
  logic [4:0][15:0]  source_ready_time;
  logic [4:0][7:0]   source_chunk;
  logic [4:0]        source_shift;
  logic [4:0]        source_release;

  // Re-read each channel's overlapped replies
  for (genvar c = 0; c < 4; c++) begin : g_front_end
    resolver_front_end u_front_end (
      .clk             (clk),
      .rst_n           (rst_n),
      .cancel          (datapath_reset || capture_reset[c]),
      .half_amp        (half_amp),
      .job_valid       (job_valid[c]),
      .job_start       (job_start[c]),
      .job_done        (job_done[c]),
      .job_origin      (job_origin[c]),
      .job_long        (job_long[c]),
      .job_ref         (job_ref[c]),
      .job_other_ref   (job_other_ref[c]),
      .rd_req          (rd_req[c]),
      .rd_row          (rd_row[c]),
      .rd_gnt          (rd_gnt[c]),
      .rd_rvalid       (rd_rvalid[c]),
      .rd_rdata        (rd_rdata[c]),
      .record_valid    (source_valid[c]),
      .record_shift    (source_shift[c]),
      .record_release  (source_release[c]),
      .chunk           (source_chunk[c]),
      .low_count       (source_low_count[c]),
      .candidate_index (source_candidate_index[c]),
      .candidate_count (source_candidate_count[c])
    );

    assign source_channel[c] = 2'(c);
    assign source_long[c] = job_long[c];
    assign source_overlapped[c] = 1'b1;
    assign source_time_valid[c] = job_time_valid[c];
    assign source_ref[c] = job_ref[c];
    assign source_stamp[c] = job_stamp[c];
    assign source_ready_time[c] = job_ready_time[c];
  end

  // Add the slot records as the last source
  assign source_valid[4] = slot_record_valid;
  assign source_channel[4] = slot_record_channel;
  assign source_long[4] = slot_record_long;
  assign source_overlapped[4] = 1'b0;
  assign source_time_valid[4] = slot_record_time_valid;
  assign source_ref[4] = slot_record_ref;
  assign source_stamp[4] = slot_record_stamp;
  assign source_low_count[4] = slot_record_low_count;
  assign source_candidate_index[4] = slot_record_candidate_index;
  assign source_candidate_count[4] = slot_record_candidate_count;
  assign source_ready_time[4] = 16'd0;
  assign source_chunk[4] = slot_record_chunk;
  assign slot_record_shift = source_shift[4];
  assign slot_record_release = source_release[4];

  // Check, repair and hand over every record
  resolver_back_end #(
    .SOURCES (5)
  ) u_back_end (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .datapath_reset         (datapath_reset),
    .capture_reset          (capture_reset),
    .cycle_count            (cycle_count),
    .source_valid           (source_valid),
    .source_channel         (source_channel),
    .source_long            (source_long),
    .source_overlapped      (source_overlapped),
    .source_time_valid      (source_time_valid),
    .source_ref             (source_ref),
    .source_stamp           (source_stamp),
    .source_low_count       (source_low_count),
    .source_candidate_index (source_candidate_index),
    .source_candidate_count (source_candidate_count),
    .source_ready_time      (source_ready_time),
    .source_chunk           (source_chunk),
    .source_shift           (source_shift),
    .source_release         (source_release),
    .rec_valid              (rec_valid),
    .rec_ready              (rec_ready),
    .rec_channel            (rec_channel),
    .rec_long               (rec_long),
    .rec_overlapped         (rec_overlapped),
    .rec_repair_attempted   (rec_repair_attempted),
    .rec_bits_changed       (rec_bits_changed),
    .rec_time_valid         (rec_time_valid),
    .rec_ref                (rec_ref),
    .rec_stamp              (rec_stamp),
    .rec_syndrome           (rec_syndrome),
    .rec_low_conf           (rec_low_conf),
    .rec_bits               (rec_bits),
    .redecode_valid         (redecode_valid),
    .redecode_cycles        (redecode_cycles)
  );

endmodule
