// Decoder slot pool

module slot_pool #(
  parameter int N_SLOTS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              datapath_reset,
  input  logic [3:0]        capture_reset,
  input  logic [3:0]        chip_valid,
  input  logic [3:0][15:0]  chip_sn,
  input  logic [3:0][12:0]  chip_sum,
  input  logic [3:0][7:0]   chip_sample,
  input  logic [3:0][15:0]  committed_sn,
  input  logic [3:0]        det_valid,
  input  logic [3:0][15:0]  det_origin,
  input  logic [3:0][7:0]   det_ref,
  input  logic [3:0][47:0]  det_stamp,
  input  logic [3:0]        det_time_valid,
  input  logic [7:0]        retrigger,
  input  logic [7:0]        conf_diff,
  input  logic [7:0]        conf_agree,
  input  logic [7:0]        half_amp,
  output logic [3:0]        reply_active,
  output logic [3:0][7:0]   reply_ref,
  output logic              slot_drop,
  output logic              overlap,
  output logic [15:0]       cycle_count,
  output logic [3:0]        job_valid,
  input  logic [3:0]        job_start,
  input  logic [3:0]        job_done,
  output logic [3:0][15:0]  job_origin,
  output logic [3:0]        job_long,
  output logic [3:0][7:0]   job_ref,
  output logic [3:0][7:0]   job_other_ref,
  output logic [3:0][47:0]  job_stamp,
  output logic [3:0]        job_time_valid,
  output logic [3:0][15:0]  job_ready_time,
  output logic              slot_record_valid,
  output logic [1:0]        slot_record_channel,
  output logic              slot_record_long,
  output logic              slot_record_time_valid,
  output logic [7:0]        slot_record_ref,
  output logic [47:0]       slot_record_stamp,
  output logic [7:0]        slot_record_low_count,
  output logic [34:0]       slot_record_candidate_index,
  output logic [2:0]        slot_record_candidate_count,
  output logic [7:0]        slot_record_chunk,
  input  logic              slot_record_shift,
  input  logic              slot_record_release
);

  localparam int SLOT_BITS = (N_SLOTS > 4) ? 3 : 2;

  logic [3:0]                cancel;
  logic [12:0]               conf_diff_level;

  logic [3:0]                detect_new;
  logic [3:0][15:0]          detect_origin;
  logic [3:0][7:0]           detect_ref;
  logic [3:0][47:0]          detect_stamp;
  logic [3:0]                detect_time_valid;

  logic [3:0]                class_new;
  logic [3:0]                class_claim;
  logic [3:0]                class_lost;

  logic [3:0]                current_valid;
  logic [3:0][SLOT_BITS-1:0] current_slot;
  logic [3:0]                current_load;
  logic [3:0][15:0]          current_origin;
  logic [3:0][7:0]           current_ref;
  logic [3:0]                current_long;
  logic [3:0]                current_known;
  logic [3:0]                current_live;
  logic [3:0][12:0]          current_first_sum;
  logic [3:0][12:0]          current_second_sum;
  logic [3:0][4:0]           current_first_count;
  logic [3:0][4:0]           current_second_count;
  logic [3:0]                current_committed_unused;
  logic [3:0]                current_covered;

  logic [3:0]                entry_busy;
  logic [3:0][SLOT_BITS-1:0] entry_first_slot;
  logic [3:0]                entry_first_slot_free;
  logic [3:0]                entry_first_covered;
  logic [3:0]                entry_second_covered;
  logic [3:0][7:0]           entry_first_ref;
  logic [3:0][7:0]           entry_second_ref;
  logic [3:0]                entry_first_live;
  logic [3:0]                entry_second_live;
  logic [3:0]                copy_request;
  logic [3:0]                copy_grant;
  logic [47:0]               copy_stamp;
  logic                      copy_time_valid;

  logic [N_SLOTS-1:0]        slot_busy;
  logic [N_SLOTS-1:0]        slot_record_ready;
  logic [N_SLOTS-1:0]        slot_discard;
  logic [N_SLOTS-1:0]        slot_start;
  logic [N_SLOTS-1:0][1:0]   slot_start_channel;
  logic [N_SLOTS-1:0]        slot_release;
  logic [N_SLOTS-1:0][1:0]   slot_channel;
  logic [N_SLOTS-1:0]        slot_long;
  logic [N_SLOTS-1:0][7:0]   slot_ref;
  logic [N_SLOTS-1:0][47:0]  slot_stamp;
  logic [N_SLOTS-1:0]        slot_time_valid;
  logic [N_SLOTS-1:0][7:0]   slot_chunk;
  logic [N_SLOTS-1:0][7:0]   slot_low_count;
  logic [N_SLOTS-1:0][34:0]  slot_candidate_index;
  logic [N_SLOTS-1:0][2:0]   slot_candidate_count;

  logic [3:0][SLOT_BITS-1:0] allocated_slot;
  logic [3:0]                allocated;
  logic [3:0]                drop_pending;
  logic [3:0]                overlap_pending;

  logic                      record_selected;
  logic [SLOT_BITS-1:0]      record_slot;

  // Derive channel aborts and the decision threshold
  assign cancel = capture_reset | {4{datapath_reset}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_diff_level <= '0;
      cycle_count <= '0;
    end else begin
      conf_diff_level <= {1'b0, conf_diff, 4'd0} + {3'd0, conf_diff, 2'd0};
      cycle_count <= datapath_reset ? 16'd0 : cycle_count + 16'd1;
    end
  end

  // Register each detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_new <= '0;
      detect_origin <= '0;
      detect_ref <= '0;
      detect_stamp <= '0;
      detect_time_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        detect_new[c] <= det_valid[c] && !cancel[c];
        if (det_valid[c]) begin
          detect_origin[c] <= det_origin[c];
          detect_ref[c] <= det_ref[c];
          detect_stamp[c] <= det_stamp[c];
          detect_time_valid[c] <= det_time_valid[c];
        end
      end
    end
  end

  // Find the reply that a new detection would overlap
  logic [3:0]      covered;
  logic [3:0][7:0] latest_ref;
  logic [3:0]      stronger;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      covered[c] = (current_valid[c] && current_covered[c]) ||
                   (entry_busy[c] && (entry_first_covered[c] || entry_second_covered[c]));
      if (entry_busy[c] && entry_second_covered[c]) begin
        latest_ref[c] = entry_second_ref[c];
      end else if (entry_busy[c] && entry_first_covered[c]) begin
        latest_ref[c] = entry_first_ref[c];
      end else begin
        latest_ref[c] = current_ref[c];
      end
      stronger[c] = {1'b0, detect_ref[c]} >= ({1'b0, latest_ref[c]} + {1'b0, retrigger});
    end
  end

  // Classify against the replies in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_new <= '0;
      class_claim <= '0;
      class_lost <= '0;
    end else begin
      class_new <= detect_new & ~cancel & ~covered;
      class_claim <= detect_new & ~cancel & covered & stronger & ~entry_busy;
      class_lost <= detect_new & ~cancel & covered & stronger & entry_busy;
    end
  end

  // Allocate slots in channel order, lowest free slot first
  always_comb begin
    logic [N_SLOTS-1:0] free;
    free = ~slot_busy;
    slot_start = '0;
    slot_start_channel = '0;
    allocated = '0;
    allocated_slot = '0;
    for (int c = 0; c < 4; c++) begin
      if (class_new[c] && !cancel[c]) begin
        for (int s = N_SLOTS - 1; s >= 0; s--) begin
          if (free[s]) begin
            allocated[c] = 1'b1;
            allocated_slot[c] = SLOT_BITS'(s);
          end
        end
        if (allocated[c]) begin
          free[allocated_slot[c]] = 1'b0;
          slot_start[allocated_slot[c]] = 1'b1;
          slot_start_channel[allocated_slot[c]] = 2'(c);
        end
      end
    end
  end

  // Track the newest slot reply of each channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= '0;
      current_slot <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cancel[c]) begin
          current_valid[c] <= 1'b0;
        end else if (allocated[c]) begin
          current_valid[c] <= 1'b1;
          current_slot[c] <= allocated_slot[c];
        end else if (class_claim[c]) begin
          current_valid[c] <= 1'b0;
        end else if (current_valid[c] && |(slot_release & (N_SLOTS'(1) << current_slot[c]))) begin
          current_valid[c] <= 1'b0;
        end
      end
    end
  end

  assign current_load = allocated;

  // Decide the first bit of a claimed reply again
  // The overlapping preamble's pulses can cover part or all of either chip of the earlier reply's
  // first bit, and they read above its reference band, as the floor reads below it. So the tracker
  // counts each chip's samples in the band, and the claim adds the covered samples of chip 1 less
  // those of chip 2, from the overlap's origin offset, which the band counts miss. The band and the
  // offset's terms are registered ahead of the claim cycle, the offset itself in the cycle before.
  logic [3:0][7:0] band_low;
  logic [3:0][8:0] band_high;
  logic [3:0][9:0] overlap_offset;
  logic [3:0][5:0] overlap_step;
  logic [3:0]      overlap_covers;
  logic [3:0][7:0] count_margin;
  logic [3:0]      claimed_long;

  // Covered samples of chip 1 less those of chip 2, by the overlap's origin offset. Pulses 1 and 2
  // reach the chips from offsets 261 to 359, pulses 3 and 4 from 121 to 219, and the difference
  // runs in steps of 1 or 2 a sample between +20 and -20 in each window.
  function automatic logic [5:0] coverage_step(input logic [9:0] offset);
    logic [6:0] phase;
    logic [7:0] value;
    if (offset >= 10'd120 && offset < 10'd220) begin
      phase = 7'(offset - 10'd120);
    end else if (offset >= 10'd260 && offset < 10'd360) begin
      phase = 7'(offset - 10'd260);
    end else begin
      return 6'd0;
    end
    if (phase < 7'd20) begin
      value = {1'b0, phase};
    end else if (phase < 7'd40) begin
      value = 8'd60 - {phase, 1'b0};
    end else if (phase < 7'd60) begin
      value = {phase, 1'b0} - 8'd100;
    end else if (phase < 7'd80) begin
      value = 8'd140 - {phase, 1'b0};
    end else begin
      value = {1'b0, phase} - 8'd100;
    end
    return value[5:0];
  endfunction

  // Some pulse of the overlap lies on a chip of the first bit
  function automatic logic covers_first_bit(input logic [9:0] offset);
    return (offset > 10'd120 && offset < 10'd220) || (offset > 10'd260 && offset < 10'd360);
  endfunction

  // The offset's low 9 bits, and bit 9 set for any offset of 512 or more, which covers nothing
  function automatic logic [9:0] short_offset(input logic [15:0] offset);
    return {|offset[15:9], offset[8:0]};
  endfunction

  // Register the band of each reply in progress and the offset's terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_low <= '0;
      band_high <= '0;
      overlap_offset <= '0;
      overlap_step <= '0;
      overlap_covers <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        band_low[c] <= (current_ref[c] > half_amp) ? (current_ref[c] - half_amp) : 8'd0;
        band_high[c] <= {1'b0, current_ref[c]} + (({1'b0, retrigger} + 9'd1) >> 1);
        overlap_offset[c] <= short_offset(det_origin[c] - current_origin[c]);
        overlap_step[c] <= coverage_step(overlap_offset[c]);
        overlap_covers[c] <= covers_first_bit(overlap_offset[c]);
      end
    end
  end

  // Compare at the claim: long when 2 x (count 1 - count 2) + the offset's term > 0, and the live
  // length when no pulse of the overlap lies on the first bit
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count_margin[c] = {2'd0, current_first_count[c], 1'b0} - {2'd0, current_second_count[c], 1'b0} + {{2{overlap_step[c][5]}}, overlap_step[c]};
      claimed_long[c] = overlap_covers[c] ? (!count_margin[c][7] && (count_margin[c] != 8'd0)) : current_long[c];
    end
  end

  // Follow each channel's replies and overlap jobs
  for (genvar c = 0; c < 4; c++) begin : g_channel
    reply_tracker u_current (
      .clk                 (clk),
      .rst_n               (rst_n),
      .load                (current_load[c]),
      .load_origin         (detect_origin[c]),
      .load_ref            (detect_ref[c]),
      .load_long           (1'b1),
      .load_length_known   (1'b0),
      .load_live           (1'b1),
      .load_first_sum      (13'd0),
      .chip_valid          (chip_valid[c] && current_valid[c]),
      .chip_sn             (chip_sn[c]),
      .chip_sum            (chip_sum[c]),
      .chip_sample         (chip_sample[c]),
      .band_low            (band_low[c]),
      .band_high           (band_high[c]),
      .committed_sn        (committed_sn[c]),
      .probe_origin        (detect_origin[c]),
      .origin              (current_origin[c]),
      .reference_amplitude (current_ref[c]),
      .long_reply          (current_long[c]),
      .length_known        (current_known[c]),
      .live                (current_live[c]),
      .first_sum           (current_first_sum[c]),
      .second_sum          (current_second_sum[c]),
      .first_count         (current_first_count[c]),
      .second_count        (current_second_count[c]),
      .committed           (current_committed_unused[c]),
      .probe_covered       (current_covered[c])
    );

    job_entry #(
      .SLOT_BITS (SLOT_BITS)
    ) u_entry (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .cancel                   (cancel[c]),
      .claim                    (class_claim[c] && !cancel[c]),
      .claim_first_origin       (current_origin[c]),
      .claim_first_ref          (current_ref[c]),
      .claim_first_long         (claimed_long[c]),
      .claim_first_length_known (current_known[c]),
      .claim_first_live         (current_live[c] || (claimed_long[c] && !current_long[c])),
      .claim_first_sum          (current_first_sum[c]),
      .claim_first_slot         (current_slot[c]),
      .claim_second_origin      (detect_origin[c]),
      .claim_second_ref         (detect_ref[c]),
      .claim_second_stamp       (detect_stamp[c]),
      .claim_second_time_valid  (detect_time_valid[c]),
      .copy_request             (copy_request[c]),
      .copy_grant               (copy_grant[c]),
      .copy_stamp               (copy_stamp),
      .copy_time_valid          (copy_time_valid),
      .chip_valid               (chip_valid[c]),
      .chip_sn                  (chip_sn[c]),
      .chip_sum                 (chip_sum[c]),
      .committed_sn             (committed_sn[c]),
      .probe_origin             (detect_origin[c]),
      .cycle_count              (cycle_count),
      .busy                     (entry_busy[c]),
      .first_slot               (entry_first_slot[c]),
      .first_slot_free          (entry_first_slot_free[c]),
      .first_covered            (entry_first_covered[c]),
      .second_covered           (entry_second_covered[c]),
      .first_ref                (entry_first_ref[c]),
      .second_ref               (entry_second_ref[c]),
      .first_live               (entry_first_live[c]),
      .second_live              (entry_second_live[c]),
      .job_valid                (job_valid[c]),
      .job_start                (job_start[c]),
      .job_done                 (job_done[c]),
      .job_origin               (job_origin[c]),
      .job_long                 (job_long[c]),
      .job_ref                  (job_ref[c]),
      .job_other_ref            (job_other_ref[c]),
      .job_stamp                (job_stamp[c]),
      .job_time_valid           (job_time_valid[c]),
      .job_ready_time           (job_ready_time[c])
    );
  end

  // Copy the earlier reply's stamp, one channel a cycle
  always_comb begin
    logic [SLOT_BITS-1:0] source;
    copy_grant = '0;
    source = '0;
    for (int c = 3; c >= 0; c--) begin
      if (copy_request[c]) begin
        copy_grant = 4'd1 << c;
        source = entry_first_slot[c];
      end
    end
    copy_stamp = '0;
    copy_time_valid = 1'b0;
    for (int s = 0; s < N_SLOTS; s++) begin
      if (source == SLOT_BITS'(s)) begin
        copy_stamp = slot_stamp[s];
        copy_time_valid = slot_time_valid[s];
      end
    end
  end

  // Drive the channels' retrigger inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_active <= '0;
      reply_ref <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        reply_active[c] <= !cancel[c] && ((current_valid[c] && current_live[c]) ||
                           (entry_busy[c] && (entry_first_live[c] || entry_second_live[c])));
        if (entry_busy[c] && entry_second_live[c]) begin
          reply_ref[c] <= entry_second_ref[c];
        end else if (entry_busy[c] && entry_first_live[c]) begin
          reply_ref[c] <= entry_first_ref[c];
        end else if (current_valid[c] && current_live[c]) begin
          reply_ref[c] <= current_ref[c];
        end else begin
          reply_ref[c] <= '0;
        end
      end
    end
  end

  // Release slots on hand-off, job start or cancel
  always_comb begin
    for (int s = 0; s < N_SLOTS; s++) begin
      slot_release[s] = slot_busy[s] && cancel[slot_channel[s]];
      if (record_selected && slot_record_release && record_slot == SLOT_BITS'(s)) begin
        slot_release[s] = 1'b1;
      end
      for (int c = 0; c < 4; c++) begin
        if (entry_first_slot_free[c] && entry_first_slot[c] == SLOT_BITS'(s)) begin
          slot_release[s] = 1'b1;
        end
      end
    end
  end

  // Mark the earlier reply of an overlap so its slot sends no record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_discard <= '0;
    end else begin
      for (int s = 0; s < N_SLOTS; s++) begin
        if (slot_start[s]) begin
          slot_discard[s] <= 1'b0;
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (class_claim[c] && !cancel[c]) begin
          slot_discard[current_slot[c]] <= 1'b1;
        end
      end
    end
  end

  // Decode in the slots
  for (genvar s = 0; s < N_SLOTS; s++) begin : g_slot
    logic [1:0] source;
    assign source = slot_start[s] ? slot_start_channel[s] : slot_channel[s];

    decoder_slot u_slot (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .start               (slot_start[s]),
      .release_slot        (slot_release[s]),
      .start_channel       (slot_start_channel[s]),
      .start_origin        (detect_origin[source]),
      .start_ref           (detect_ref[source]),
      .start_stamp         (detect_stamp[source]),
      .start_time_valid    (detect_time_valid[source]),
      .conf_diff_level     (conf_diff_level),
      .conf_agree          (conf_agree),
      .chip_valid          (chip_valid[source]),
      .chip_sn             (chip_sn[source]),
      .chip_sum            (chip_sum[source]),
      .record_shift        (slot_record_shift && record_selected && record_slot == SLOT_BITS'(s)),
      .busy                (slot_busy[s]),
      .record_ready        (slot_record_ready[s]),
      .channel             (slot_channel[s]),
      .long_reply          (slot_long[s]),
      .reference_amplitude (slot_ref[s]),
      .stamp               (slot_stamp[s]),
      .time_valid          (slot_time_valid[s]),
      .chunk               (slot_chunk[s]),
      .low_count           (slot_low_count[s]),
      .candidate_index     (slot_candidate_index[s]),
      .candidate_count     (slot_candidate_count[s])
    );
  end

  // Offer one finished slot record at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_selected <= 1'b0;
      record_slot <= '0;
    end else if (record_selected) begin
      if (|(slot_release & (N_SLOTS'(1) << record_slot))) begin
        record_selected <= 1'b0;
      end
    end else begin
      for (int s = N_SLOTS - 1; s >= 0; s--) begin
        if (slot_busy[s] && slot_record_ready[s] && !slot_discard[s] && !slot_release[s]) begin
          record_selected <= 1'b1;
          record_slot <= SLOT_BITS'(s);
        end
      end
    end
  end

  assign slot_record_valid = record_selected;

  always_comb begin
    slot_record_channel = '0;
    slot_record_long = 1'b0;
    slot_record_time_valid = 1'b0;
    slot_record_ref = '0;
    slot_record_stamp = '0;
    slot_record_low_count = '0;
    slot_record_candidate_index = '0;
    slot_record_candidate_count = '0;
    slot_record_chunk = '0;
    for (int s = 0; s < N_SLOTS; s++) begin
      if (record_slot == SLOT_BITS'(s)) begin
        slot_record_channel = slot_channel[s];
        slot_record_long = slot_long[s];
        slot_record_time_valid = slot_time_valid[s];
        slot_record_ref = slot_ref[s];
        slot_record_stamp = slot_stamp[s];
        slot_record_low_count = slot_low_count[s];
        slot_record_candidate_index = slot_candidate_index[s];
        slot_record_candidate_count = slot_candidate_count[s];
        slot_record_chunk = slot_chunk[s];
      end
    end
  end

  // Count drops and overlaps as single pulses
  logic [3:0] drops;
  logic [3:0] overlaps;

  assign drops = drop_pending | (class_new & ~allocated & ~cancel) | (class_lost & ~cancel);
  assign overlaps = overlap_pending | ((class_claim | class_lost) & ~cancel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
      overlap_pending <= '0;
      slot_drop <= 1'b0;
      overlap <= 1'b0;
    end else if (datapath_reset) begin
      drop_pending <= '0;
      overlap_pending <= '0;
      slot_drop <= 1'b0;
      overlap <= 1'b0;
    end else begin
      slot_drop <= |drops;
      overlap <= |overlaps;
      drop_pending <= drops & (drops - 4'd1);
      overlap_pending <= overlaps & (overlaps - 4'd1);
    end
  end

endmodule
