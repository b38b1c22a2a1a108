// Garble resolver back end

module resolver_back_end #(
  parameter int SOURCES = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      datapath_reset,
  input  logic [3:0]                capture_reset,
  input  logic [15:0]               cycle_count,
  input  logic [SOURCES-1:0]        source_valid,
  input  logic [SOURCES-1:0][1:0]   source_channel,
  input  logic [SOURCES-1:0]        source_long,
  input  logic [SOURCES-1:0]        source_overlapped,
  input  logic [SOURCES-1:0]        source_time_valid,
  input  logic [SOURCES-1:0][7:0]   source_ref,
  input  logic [SOURCES-1:0][47:0]  source_stamp,
  input  logic [SOURCES-1:0][7:0]   source_low_count,
  input  logic [SOURCES-1:0][34:0]  source_candidate_index,
  input  logic [SOURCES-1:0][2:0]   source_candidate_count,
  input  logic [SOURCES-1:0][15:0]  source_ready_time,
  input  logic [SOURCES-1:0][7:0]   source_chunk,
  output logic [SOURCES-1:0]        source_shift,
  output logic [SOURCES-1:0]        source_release,
  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [1:0]                rec_channel,
  output logic                      rec_long,
  output logic                      rec_overlapped,
  output logic                      rec_repair_attempted,
  output logic [1:0]                rec_bits_changed,
  output logic                      rec_time_valid,
  output logic [7:0]                rec_ref,
  output logic [47:0]               rec_stamp,
  output logic [23:0]               rec_syndrome,
  output logic [7:0]                rec_low_conf,
  output logic [111:0]              rec_bits,
  output logic                      redecode_valid,
  output logic [15:0]               redecode_cycles
);

  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam logic [23:0] GENERATOR = 24'hFFF409;

  typedef enum logic [2:0] {
    IDLE,
    TRANSFER,
    CHECK,
    SEARCH,
    OFFER
  } state_t;

  // Build the syndrome of a single flipped bit, by distance from the end
  function automatic logic [127:0][23:0] single_syndromes();
    logic [23:0] value;
    value = 24'd1;
    for (int e = 0; e < 128; e++) begin
      single_syndromes[e] = value;
      value = value[23] ? ({value[22:0], 1'b0} ^ GENERATOR) : {value[22:0], 1'b0};
    end
  endfunction

  localparam logic [127:0][23:0] SINGLE = single_syndromes();

  // Divide by the generator eight bits at a time
  function automatic logic [23:0] divide_byte(logic [23:0] remainder, logic [7:0] data);
    logic [23:0] value;
    value = remainder;
    for (int i = 7; i >= 0; i--) begin
      value = value[23] ? ({value[22:0], data[i]} ^ GENERATOR) : {value[22:0], data[i]};
    end
    return value;
  endfunction

  state_t                   state;
  logic [SOURCE_BITS-1:0]   source;
  logic [3:0]               chunk_index;
  logic [2:0]               candidate_count;
  logic [6:0]               candidate [5];
  logic [23:0]              table_syndrome [5];
  logic [15:0]              ready_time;
  logic [23:0]              syndrome;
  logic [23:0]              mask;
  logic [3:0]               trial;
  logic [2:0]               first_pick;
  logic [2:0]               second_pick;
  logic                     pair_trial;
  logic                     trial_valid;
  logic [23:0]              trial_syndrome;
  logic [23:0]              first_syndrome;
  logic [23:0]              second_syndrome;
  logic                     trial_match;
  logic [4:0]               format;
  logic                     repairable;
  logic [6:0]               lookup_exponent;
  logic                     channel_abort;
  logic                     pick_valid;
  logic [SOURCE_BITS-1:0]   pick;
  logic [7:0]               chunk_in;
  logic [6:0]               first_candidate;
  logic [6:0]               second_candidate;
  logic [6:0]               lookup_candidate;

  // Pick the lowest ready source
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (source_valid[i] && !capture_reset[source_channel[i]]) begin
        pick_valid = 1'b1;
        pick = SOURCE_BITS'(i);
      end
    end
  end

  // Finish an offer under a capture reset, because the queue has taken the record from its first
  // cycle and a record cut short leaves its words ahead of the next one
  assign channel_abort = datapath_reset || (capture_reset[rec_channel] && state != OFFER);

  // Map trials to candidate pairs, singles first
  always_comb begin
    pair_trial = trial >= 4'd5;
    first_pick = 3'(trial);
    second_pick = 3'd0;
    case (trial)
      4'd5:  begin first_pick = 3'd0; second_pick = 3'd1; end
      4'd6:  begin first_pick = 3'd0; second_pick = 3'd2; end
      4'd7:  begin first_pick = 3'd0; second_pick = 3'd3; end
      4'd8:  begin first_pick = 3'd0; second_pick = 3'd4; end
      4'd9:  begin first_pick = 3'd1; second_pick = 3'd2; end
      4'd10: begin first_pick = 3'd1; second_pick = 3'd3; end
      4'd11: begin first_pick = 3'd1; second_pick = 3'd4; end
      4'd12: begin first_pick = 3'd2; second_pick = 3'd3; end
      4'd13: begin first_pick = 3'd2; second_pick = 3'd4; end
      4'd14: begin first_pick = 3'd3; second_pick = 3'd4; end
      default: begin end
    endcase
  end

  // Read the candidate table by position
  always_comb begin
    first_candidate = '0;
    second_candidate = '0;
    lookup_candidate = '0;
    first_syndrome = '0;
    second_syndrome = '0;
    for (int i = 0; i < 5; i++) begin
      if (first_pick == 3'(i)) begin
        first_candidate = candidate[i];
        first_syndrome = table_syndrome[i];
      end
      if (second_pick == 3'(i)) begin
        second_candidate = candidate[i];
        second_syndrome = table_syndrome[i];
      end
      if (chunk_index == 4'(i)) begin
        lookup_candidate = candidate[i];
      end
    end
  end

  assign trial_valid = (first_pick < candidate_count) && (!pair_trial || (second_pick < candidate_count));
  assign trial_syndrome = first_syndrome ^ (pair_trial ? second_syndrome : 24'd0);
  assign trial_match = trial_valid && (((trial_syndrome ^ syndrome) & mask) == 24'd0);

  // Decide whether the format takes repair
  assign format = rec_bits[111:107];
  assign repairable = (format == 5'd11) || (format == 5'd17) || (format == 5'd18);
  assign lookup_exponent = (rec_long ? 7'd111 : 7'd55) - lookup_candidate;

  always_comb begin
    chunk_in = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (source == SOURCE_BITS'(i)) begin
        chunk_in = source_chunk[i];
      end
    end
  end

  always_comb begin
    source_shift = '0;
    source_release = '0;
    if (state == TRANSFER && !channel_abort) begin
      source_shift[source] = 1'b1;
      source_release[source] = (chunk_index == (rec_long ? 4'd13 : 4'd6));
    end
  end

  assign rec_valid = (state == OFFER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      source <= '0;
      chunk_index <= '0;
      candidate_count <= '0;
      ready_time <= '0;
      syndrome <= '0;
      mask <= '0;
      trial <= '0;
      rec_channel <= '0;
      rec_long <= 1'b0;
      rec_overlapped <= 1'b0;
      rec_repair_attempted <= 1'b0;
      rec_bits_changed <= '0;
      rec_time_valid <= 1'b0;
      rec_ref <= '0;
      rec_stamp <= '0;
      rec_syndrome <= '0;
      rec_low_conf <= '0;
      rec_bits <= '0;
      redecode_valid <= 1'b0;
      redecode_cycles <= '0;
      for (int i = 0; i < 5; i++) begin
        candidate[i] <= '0;
        table_syndrome[i] <= '0;
      end
    end else begin
      redecode_valid <= 1'b0;
      if (state != IDLE && channel_abort) begin
        state <= IDLE;
      end else begin
        case (state)
          // Take the record's fields from the chosen source
          IDLE: begin
            if (pick_valid && !datapath_reset) begin
              state <= TRANSFER;
              source <= pick;
              chunk_index <= '0;
              syndrome <= '0;
              rec_repair_attempted <= 1'b0;
              rec_bits_changed <= '0;
              rec_bits <= '0;
              for (int i = 0; i < SOURCES; i++) begin
                if (pick == SOURCE_BITS'(i)) begin
                  rec_channel <= source_channel[i];
                  rec_long <= source_long[i];
                  rec_overlapped <= source_overlapped[i];
                  rec_time_valid <= source_time_valid[i];
                  rec_ref <= source_ref[i];
                  rec_stamp <= source_stamp[i];
                  rec_low_conf <= source_low_count[i];
                  ready_time <= source_ready_time[i];
                  candidate_count <= source_candidate_count[i];
                  for (int k = 0; k < 5; k++) begin
                    candidate[k] <= source_candidate_index[i][7*k +: 7];
                  end
                end
              end
            end
          end

          // Move the bits eight a cycle and look up the candidates
          TRANSFER: begin
            for (int i = 0; i < 14; i++) begin
              if (chunk_index == 4'(i)) begin
                rec_bits[8*(13 - i) +: 8] <= chunk_in;
              end
            end
            syndrome <= divide_byte(syndrome, chunk_in);
            for (int i = 0; i < 5; i++) begin
              if (chunk_index == 4'(i)) begin
                table_syndrome[i] <= SINGLE[lookup_exponent];
              end
            end
            chunk_index <= chunk_index + 4'd1;
            if (chunk_index == (rec_long ? 4'd13 : 4'd6)) begin
              state <= CHECK;
            end
          end

          CHECK: begin
            mask <= (format == 5'd11) ? 24'hFFFF80 : 24'hFFFFFF;
            trial <= '0;
            if (repairable && ((syndrome & ((format == 5'd11) ? 24'hFFFF80 : 24'hFFFFFF)) != 24'd0)) begin
              rec_repair_attempted <= 1'b1;
              state <= SEARCH;
            end else begin
              rec_syndrome <= syndrome;
              state <= OFFER;
            end
          end

          // Try one candidate or pair a cycle, first match wins
          SEARCH: begin
            if (trial_match) begin
              rec_bits <= rec_bits ^ ({1'b1, 111'd0} >> first_candidate) ^
                          (pair_trial ? ({1'b1, 111'd0} >> second_candidate) : 112'd0);
              rec_bits_changed <= pair_trial ? 2'd2 : 2'd1;
              rec_syndrome <= syndrome ^ trial_syndrome;
              state <= OFFER;
            end else if (trial == 4'd14) begin
              rec_syndrome <= syndrome;
              state <= OFFER;
            end else begin
              trial <= trial + 4'd1;
            end
          end

          OFFER: begin
            if (rec_ready) begin
              state <= IDLE;
              redecode_valid <= rec_overlapped;
              redecode_cycles <= cycle_count - ready_time;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
