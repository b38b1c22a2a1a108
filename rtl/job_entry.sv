// Overlap job entry

module job_entry #(
  parameter int SLOT_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cancel,
  input  logic                 claim,
  input  logic [15:0]          claim_first_origin,
  input  logic [7:0]           claim_first_ref,
  input  logic                 claim_first_long,
  input  logic                 claim_first_length_known,
  input  logic                 claim_first_live,
  input  logic [12:0]          claim_first_sum,
  input  logic [SLOT_BITS-1:0] claim_first_slot,
  input  logic [15:0]          claim_second_origin,
  input  logic [7:0]           claim_second_ref,
  input  logic [47:0]          claim_second_stamp,
  input  logic                 claim_second_time_valid,
  output logic                 copy_request,
  input  logic                 copy_grant,
  input  logic [47:0]          copy_stamp,
  input  logic                 copy_time_valid,
  input  logic                 chip_valid,
  input  logic [15:0]          chip_sn,
  input  logic [12:0]          chip_sum,
  input  logic [15:0]          committed_sn,
  input  logic [15:0]          probe_origin,
  input  logic [15:0]          cycle_count,
  output logic                 busy,
  output logic [SLOT_BITS-1:0] first_slot,
  output logic                 first_slot_free,
  output logic                 first_covered,
  output logic                 second_covered,
  output logic [7:0]           first_ref,
  output logic [7:0]           second_ref,
  output logic                 first_live,
  output logic                 second_live,
  output logic                 job_valid,
  input  logic                 job_start,
  input  logic                 job_done,
  output logic [15:0]          job_origin,
  output logic                 job_long,
  output logic [7:0]           job_ref,
  output logic [7:0]           job_other_ref,
  output logic [47:0]          job_stamp,
  output logic                 job_time_valid,
  output logic [15:0]          job_ready_time
);

  logic [15:0] first_origin;
  logic [15:0] second_origin;
  logic        first_long;
  logic        second_long;
  logic        first_known_unused;
  logic        second_known_unused;
  logic [12:0] first_sum_unused;
  logic [12:0] second_sum_unused;
  logic [12:0] first_second_sum_unused;
  logic [12:0] second_second_sum_unused;
  logic [4:0]  first_first_count_unused;
  logic [4:0]  first_second_count_unused;
  logic [4:0]  second_first_count_unused;
  logic [4:0]  second_second_count_unused;
  logic        first_committed;
  logic        second_committed;
  logic        first_copied;
  logic [47:0] first_stamp;
  logic        first_time_valid;
  logic [47:0] second_stamp;
  logic        second_time_valid;
  logic        first_ready;
  logic        second_ready;
  logic [15:0] first_ready_time;
  logic [15:0] second_ready_time;
  logic        first_taken;
  logic        second_taken;
  logic        first_finished;
  logic        second_finished;
  logic        active;
  logic        active_second;
  logic        first_pending;
  logic        second_pending;
  logic        select_second;

  // Track both replies
  reply_tracker u_first (
    .clk                 (clk),
    .rst_n               (rst_n),
    .load                (claim),
    .load_origin         (claim_first_origin),
    .load_ref            (claim_first_ref),
    .load_long           (claim_first_long),
    .load_length_known   (claim_first_length_known),
    .load_live           (claim_first_live),
    .load_first_sum      (claim_first_sum),
    .chip_valid          (chip_valid && busy),
    .chip_sn             (chip_sn),
    .chip_sum            (chip_sum),
    .chip_sample         (8'd0),
    .band_low            (8'd0),
    .band_high           (9'd0),
    .committed_sn        (committed_sn),
    .probe_origin        (probe_origin),
    .origin              (first_origin),
    .reference_amplitude (first_ref),
    .long_reply          (first_long),
    .length_known        (first_known_unused),
    .live                (first_live),
    .first_sum           (first_sum_unused),
    .second_sum          (first_second_sum_unused),
    .first_count         (first_first_count_unused),
    .second_count        (first_second_count_unused),
    .committed           (first_committed),
    .probe_covered       (first_covered)
  );

  reply_tracker u_second (
    .clk                 (clk),
    .rst_n               (rst_n),
    .load                (claim),
    .load_origin         (claim_second_origin),
    .load_ref            (claim_second_ref),
    .load_long           (1'b1),
    .load_length_known   (1'b0),
    .load_live           (1'b1),
    .load_first_sum      (13'd0),
    .chip_valid          (chip_valid && busy),
    .chip_sn             (chip_sn),
    .chip_sum            (chip_sum),
    .chip_sample         (8'd0),
    .band_low            (8'd0),
    .band_high           (9'd0),
    .committed_sn        (committed_sn),
    .probe_origin        (probe_origin),
    .origin              (second_origin),
    .reference_amplitude (second_ref),
    .long_reply          (second_long),
    .length_known        (second_known_unused),
    .live                (second_live),
    .first_sum           (second_sum_unused),
    .second_sum          (second_second_sum_unused),
    .first_count         (second_first_count_unused),
    .second_count        (second_second_count_unused),
    .committed           (second_committed),
    .probe_covered       (second_covered)
  );

  assign copy_request = busy && !first_copied;

  // Hold the stamps until both jobs finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= '0;
      first_copied <= 1'b0;
      first_stamp <= '0;
      first_time_valid <= 1'b0;
      second_stamp <= '0;
      second_time_valid <= 1'b0;
    end else if (claim) begin
      first_slot <= claim_first_slot;
      first_copied <= 1'b0;
      second_stamp <= claim_second_stamp;
      second_time_valid <= claim_second_time_valid;
    end else if (copy_grant) begin
      first_copied <= 1'b1;
      first_stamp <= copy_stamp;
      first_time_valid <= copy_time_valid;
    end
  end

  // Start each job once its last sample is in the buffer
  assign first_pending = first_ready && !first_taken;
  assign second_pending = second_ready && !second_taken;
  assign select_second = active ? active_second : !first_pending;
  assign job_valid = busy && !active && (first_pending || second_pending);
  assign first_slot_free = busy && first_copied && first_committed && !first_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first_ready <= 1'b0;
      second_ready <= 1'b0;
      first_ready_time <= '0;
      second_ready_time <= '0;
      first_taken <= 1'b0;
      second_taken <= 1'b0;
      first_finished <= 1'b0;
      second_finished <= 1'b0;
      active <= 1'b0;
      active_second <= 1'b0;
    end else if (cancel) begin
      busy <= 1'b0;
      first_ready <= 1'b0;
      second_ready <= 1'b0;
      active <= 1'b0;
    end else if (claim) begin
      busy <= 1'b1;
      first_ready <= 1'b0;
      second_ready <= 1'b0;
      first_taken <= 1'b0;
      second_taken <= 1'b0;
      first_finished <= 1'b0;
      second_finished <= 1'b0;
      active <= 1'b0;
    end else if (busy) begin
      if (first_slot_free) begin
        first_ready <= 1'b1;
        first_ready_time <= cycle_count;
      end
      if (second_committed && !second_ready) begin
        second_ready <= 1'b1;
        second_ready_time <= cycle_count;
      end
      if (job_start && job_valid) begin
        active <= 1'b1;
        active_second <= select_second;
        if (select_second) begin
          second_taken <= 1'b1;
        end else begin
          first_taken <= 1'b1;
        end
      end
      if (job_done && active) begin
        active <= 1'b0;
        if (active_second) begin
          second_finished <= 1'b1;
        end else begin
          first_finished <= 1'b1;
        end
      end
      if (first_finished && second_finished) begin
        busy <= 1'b0;
      end
    end
  end

  // Present the selected job
  assign job_origin = select_second ? second_origin : first_origin;
  assign job_long = select_second ? second_long : first_long;
  assign job_ref = select_second ? second_ref : first_ref;
  assign job_other_ref = select_second ? first_ref : second_ref;
  assign job_stamp = select_second ? second_stamp : first_stamp;
  assign job_time_valid = select_second ? second_time_valid : first_time_valid;
  assign job_ready_time = select_second ? second_ready_time : first_ready_time;

endmodule
