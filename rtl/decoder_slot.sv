// Decoder slot

module decoder_slot #(
  parameter int TAIL_SAMPLES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        release_slot,
  input  logic [1:0]  start_channel,
  input  logic [15:0] start_origin,
  input  logic [7:0]  start_ref,
  input  logic [47:0] start_stamp,
  input  logic        start_time_valid,
  input  logic [12:0] conf_diff_level,
  input  logic [7:0]  conf_agree,
  input  logic        chip_valid,
  input  logic [15:0] chip_sn,
  input  logic [12:0] chip_sum,
  input  logic        record_shift,
  output logic        busy,
  output logic        record_ready,
  output logic [1:0]  channel,
  output logic        long_reply,
  output logic [7:0]  reference_amplitude,
  output logic [47:0] stamp,
  output logic        time_valid,
  output logic [7:0]  chunk,
  output logic [7:0]  low_count,
  output logic [34:0] candidate_index,
  output logic [2:0]  candidate_count
);

  logic        gclk;
  logic        target_hit;
  logic [15:0] target_sn;
  logic        second_chip;
  logic        target_moved;
  logic [6:0]  chip_bit;
  logic        chips_done;
  logic        length_known;
  logic [12:0] first_sum;
  logic        pair_valid;
  logic [12:0] pair_first;
  logic [12:0] pair_second;
  logic        compare_valid;
  logic        compare_greater;
  logic        compare_diff_ok;
  logic [8:0]  compare_first;
  logic [8:0]  compare_second;
  logic [13:0] difference;
  logic [8:0]  first_level;
  logic [8:0]  second_level;
  logic [8:0]  stronger_level;
  logic [9:0]  agreement;
  logic        bit_valid;
  logic        bit_value;
  logic [1:0]  bit_confidence;
  logic [6:0]  bit_count;
  logic [6:0]  tail_count;
  logic [6:0]  last_bit;

  // Gate the slot registers while idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (release_slot) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  // Hold the detection
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      reference_amplitude <= '0;
      stamp <= '0;
      time_valid <= 1'b0;
    end else if (start) begin
      channel <= start_channel;
      reference_amplitude <= start_ref;
      stamp <= start_stamp;
      time_valid <= start_time_valid;
    end
  end

  // Pick the chip sums at the end of each chip
  // The start cycle loads the bare origin and the chip offset is added a cycle later, to keep the adder off the allocation path.
  assign target_hit = chip_valid && (chip_sn == target_sn) && !chips_done && target_moved;
  assign last_bit = long_reply ? 7'd111 : 7'd55;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      target_sn <= '0;
      target_moved <= 1'b0;
      second_chip <= 1'b0;
      chip_bit <= '0;
      chips_done <= 1'b0;
      first_sum <= '0;
      pair_valid <= 1'b0;
      pair_first <= '0;
      pair_second <= '0;
    end else if (start) begin
      target_sn <= start_origin;
      target_moved <= 1'b0;
      second_chip <= 1'b0;
      chip_bit <= '0;
      chips_done <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      if (!target_moved) begin
        target_sn <= target_sn + 16'd339;
        target_moved <= 1'b1;
      end else if (target_hit) begin
        target_sn <= target_sn + 16'd20;
        second_chip <= !second_chip;
        if (!second_chip) begin
          first_sum <= chip_sum;
        end else begin
          pair_valid <= 1'b1;
          pair_first <= first_sum;
          pair_second <= chip_sum;
          chip_bit <= chip_bit + 7'd1;
          if (chip_bit == last_bit) begin
            chips_done <= 1'b1;
          end
        end
      end
    end
  end

  // Compare the chips and scale them to amplitude
  assign difference = (pair_first > pair_second) ? {1'b0, pair_first - pair_second} : {1'b0, pair_second - pair_first};
  assign first_level = 9'(({8'd0, pair_first} * 21'd205) >> 12);
  assign second_level = 9'(({8'd0, pair_second} * 21'd205) >> 12);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_greater <= 1'b0;
      compare_diff_ok <= 1'b0;
      compare_first <= '0;
      compare_second <= '0;
    end else begin
      compare_valid <= pair_valid && !start;
      compare_greater <= pair_first > pair_second;
      compare_diff_ok <= difference >= {1'b0, conf_diff_level};
      compare_first <= first_level;
      compare_second <= second_level;
    end
  end

  // Decide the bit and its confidence
  assign stronger_level = (compare_first > compare_second) ? compare_first : compare_second;
  assign agreement = ({1'b0, stronger_level} > {2'b0, reference_amplitude}) ? ({1'b0, stronger_level} - {2'b0, reference_amplitude}) : ({2'b0, reference_amplitude} - {1'b0, stronger_level});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      bit_confidence <= '0;
      long_reply <= 1'b1;
      length_known <= 1'b0;
    end else if (start) begin
      bit_valid <= 1'b0;
      long_reply <= 1'b1;
      length_known <= 1'b0;
    end else begin
      bit_valid <= compare_valid;
      bit_value <= compare_greater;
      bit_confidence <= {compare_diff_ok, agreement <= {2'b0, conf_agree}};
      if (compare_valid && !length_known) begin
        long_reply <= compare_greater;
        length_known <= 1'b1;
      end
    end
  end

  // Collect bits and candidates
  reply_collector u_collector (
    .clk             (gclk),
    .rst_n           (rst_n),
    .clear           (start),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .bit_confidence  (bit_confidence),
    .long_reply      (long_reply),
    .shift           (record_shift),
    .bit_count       (bit_count),
    .chunk           (chunk),
    .low_count       (low_count),
    .candidate_index (candidate_index),
    .candidate_count (candidate_count)
  );

  // Wait out late detections before offering the record
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
      record_ready <= 1'b0;
    end else if (start) begin
      tail_count <= '0;
      record_ready <= 1'b0;
    end else if (chips_done && chip_valid && (tail_count != 7'(TAIL_SAMPLES))) begin
      tail_count <= tail_count + 7'd1;
    end else if (tail_count == 7'(TAIL_SAMPLES) && bit_count == last_bit + 7'd1) begin
      record_ready <= 1'b1;
    end
  end

endmodule
