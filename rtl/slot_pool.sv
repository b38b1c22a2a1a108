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
  // A pulse of the overlapping preamble can lie on either chip of the earlier reply's first bit,
  // so the claim replaces the live length by the resolver's classification. The kept chip sums are
  // scaled and measured ahead of the claim cycle, which only classifies.
  logic [3:0][8:0] first_level;
  logic [3:0][8:0] second_level;
  logic [3:0][7:0] empty_limit;
  logic [3:0]      first_below;
  logic [3:0]      second_below;
  logic [3:0][8:0] first_own_distance;
  logic [3:0][8:0] first_other_distance;
  logic [3:0][8:0] second_own_distance;
  logic [3:0][8:0] second_other_distance;
  logic [3:0]      first_not_weaker;
  logic [3:0]      claimed_long;

  // Scale the kept chip sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_level <= '0;
      second_level <= '0;
      empty_limit <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        first_level[c] <= 9'(({8'd0, current_first_sum[c]} * 21'd205) >> 12);
        second_level[c] <= 9'(({8'd0, current_second_sum[c]} * 21'd205) >> 12);
        empty_limit[c] <= (current_ref[c] > half_amp) ? (current_ref[c] - half_amp) : 8'd0;
      end
    end
  end

  // Measure both chips against both reference amplitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_below <= '0;
      second_below <= '0;
      first_own_distance <= '0;
      first_other_distance <= '0;
      second_own_distance <= '0;
      second_other_distance <= '0;
      first_not_weaker <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        first_below[c] <= first_level[c] < {1'b0, empty_limit[c]};
        second_below[c] <= second_level[c] < {1'b0, empty_limit[c]};
        first_own_distance[c] <= (first_level[c] > {1'b0, current_ref[c]}) ? (first_level[c] - {1'b0, current_ref[c]}) : ({1'b0, current_ref[c]} - first_level[c]);
        first_other_distance[c] <= (first_level[c] > {1'b0, detect_ref[c]}) ? (first_level[c] - {1'b0, detect_ref[c]}) : ({1'b0, detect_ref[c]} - first_level[c]);
        second_own_distance[c] <= (second_level[c] > {1'b0, current_ref[c]}) ? (second_level[c] - {1'b0, current_ref[c]}) : ({1'b0, current_ref[c]} - second_level[c]);
        second_other_distance[c] <= (second_level[c] > {1'b0, detect_ref[c]}) ? (second_level[c] - {1'b0, detect_ref[c]}) : ({1'b0, detect_ref[c]} - second_level[c]);
        first_not_weaker[c] <= first_level[c] >= second_level[c];
      end
    end
  end

  // Classify the chips and look up the bit
  logic [3:0] first_own;
  logic [3:0] second_own;
  logic [3:0] first_other;
  logic [3:0] second_other;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_own[c] = !first_below[c] && (first_own_distance[c] <= first_other_distance[c]);
      second_own[c] = !second_below[c] && (second_own_distance[c] <= second_other_distance[c]);
      first_other[c] = !first_below[c] && !first_own[c];
      second_other[c] = !second_below[c] && !second_own[c];
      if (first_own[c] && second_own[c]) begin
        claimed_long[c] = first_own_distance[c] <= second_own_distance[c];
      end else if (first_own[c] || second_own[c]) begin
        claimed_long[c] = first_own[c];
      end else if (first_other[c] && second_below[c]) begin
        claimed_long[c] = 1'b1;
      end else if (first_below[c] && second_other[c]) begin
        claimed_long[c] = 1'b0;
      end else begin
        claimed_long[c] = first_not_weaker[c];
      end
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
      .committed_sn        (committed_sn[c]),
      .probe_origin        (detect_origin[c]),
      .origin              (current_origin[c]),
      .reference_amplitude (current_ref[c]),
      .long_reply          (current_long[c]),
      .length_known        (current_known[c]),
      .live                (current_live[c]),
      .first_sum           (current_first_sum[c]),
      .second_sum          (current_second_sum[c]),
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
