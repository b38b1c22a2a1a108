// Preamble detection and timestamp

module preamble_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture_reset,

  input  logic         test_valid,
  input  logic [15:0]  test_sn,
  input  logic [7:0]   test_y,
  input  logic [7:0]   threshold,
  input  logic [7:0]   half_amp,
  input  logic [7:0]   retrigger,
  input  logic         reply_active,
  input  logic [7:0]   reply_ref,

  input  logic [15:0]  sample_sn,
  input  logic [25:0]  sub_count,
  input  logic [17:0]  seconds,
  input  logic [17:0]  previous_seconds,
  input  logic [25:0]  previous_length,
  input  logic         time_valid,
  input  logic [15:0]  committed_sn,

  output logic         edge_req,
  output logic [9:0]   edge_word,
  input  logic         edge_gnt,
  input  logic         edge_rvalid,
  input  logic [127:0] read_data,

  output logic         det_valid,
  output logic [15:0]  det_origin,
  output logic [7:0]   det_ref,
  output logic [47:0]  det_stamp,
  output logic         det_time_valid
);

  typedef enum logic [3:0] {
    IDLE,
    COMMIT,
    SETUP,
    READ,
    ALIGN,
    AMPLITUDE,
    LEVEL,
    SEARCH,
    DIVIDE,
    ACCUMULATE,
    FINISH_MEAN,
    FINISH_DISTANCE,
    FINISH_STAMP
  } state_t;

  state_t state;

  // Raised threshold during a reply
  logic       reply_active_q;
  logic [7:0] raised_level;
  logic [9:0] raised_sum;
  logic [7:0] effective_threshold;
  logic       above;

  assign raised_sum = {2'd0, reply_ref} + {2'd0, retrigger} - {2'd0, half_amp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_active_q <= 1'b0;
      raised_level   <= '0;
    end else begin
      reply_active_q <= reply_active;
      if (raised_sum[9]) begin
        raised_level <= 8'd0;
      end else if (raised_sum[8]) begin
        raised_level <= 8'hFF;
      end else begin
        raised_level <= raised_sum[7:0];
      end
    end
  end

  assign effective_threshold = (reply_active_q && raised_level > threshold) ? raised_level : threshold;
  assign above               = test_y > effective_threshold;

  // Above history, newest sample at bit 0, clocked in reset as well
  logic         history_clk;
  logic [200:0] above_history;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (test_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_history <= '0;
    end else begin
      above_history <= {above_history[199:0], above};
    end
  end

  // Match the four pulses
  logic        eval_valid;
  logic [15:0] eval_sn;
  logic        pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_sn    <= '0;
    end else if (capture_reset) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= test_valid;
      if (test_valid) begin
        eval_sn <= test_sn;
      end
    end
  end

  assign pattern = !above_history[200]
                 && above_history[199] && above_history[194] && above_history[189] && above_history[184]
                 && above_history[159] && above_history[154] && above_history[149] && above_history[144]
                 && above_history[59]  && above_history[54]  && above_history[49]  && above_history[44]
                 && above_history[19]  && above_history[14]  && above_history[9]   && above_history[4]
                 && !above_history[169] && !above_history[99] && !above_history[29];

  // Hold off later origins; the reset value also covers the samples that
  // were in the history before the last capture reset.
  logic [7:0] holdoff;
  logic       match;

  assign match = eval_valid && (holdoff == 8'd0) && pattern && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 8'd200;
    end else if (capture_reset) begin
      holdoff <= 8'd200;
    end else if (eval_valid) begin
      if (holdoff != 8'd0) begin
        holdoff <= holdoff - 8'd1;
      end else if (match) begin
        holdoff <= 8'd199;
      end
    end
  end

  // Time snapshot at the match
  logic [15:0] origin;
  logic [15:0] snap_sn;
  logic [25:0] snap_sub;
  logic [17:0] snap_seconds;
  logic [17:0] snap_previous_seconds;
  logic [25:0] snap_previous_length;
  logic        snap_time_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin                <= '0;
      snap_sn               <= '0;
      snap_sub              <= '0;
      snap_seconds          <= '0;
      snap_previous_seconds <= '0;
      snap_previous_length  <= '0;
      snap_time_valid       <= 1'b0;
    end else if (match) begin
      origin                <= eval_sn - 16'd199;
      snap_sn               <= sample_sn;
      snap_sub              <= sub_count;
      snap_seconds          <= seconds;
      snap_previous_seconds <= previous_seconds;
      snap_previous_length  <= previous_length;
      snap_time_valid       <= time_valid;
    end
  end

  // Pulse start less five samples
  logic [1:0]  pulse;
  logic [15:0] pulse_offset;
  logic [12:0] window_start;
  logic        commit_late;

  always_comb begin
    case (pulse)
      2'd0:    pulse_offset = 16'd0;
      2'd1:    pulse_offset = 16'd40;
      2'd2:    pulse_offset = 16'd140;
      default: pulse_offset = 16'd180;
    endcase
  end

  assign window_start = 13'(origin + pulse_offset - 16'd5);
  assign commit_late  = 1'((committed_sn - origin - 16'd192) >> 15);

  // Edge window of 24 samples
  logic [23:0][7:0] window;
  logic [63:0]      bank0_word;
  logic [63:0]      bank1_word;
  logic             word_odd;
  logic             second_read;
  logic             second_return;
  logic [2:0]       align_count;

  assign bank0_word = read_data[63:0];
  assign bank1_word = read_data[127:64];

  // Amplitude, level and divider
  logic [10:0] amplitude_sum;
  logic [7:0]  amplitude_mean;
  logic [7:0]  amplitude;
  logic [7:0]  level;
  logic [9:0]  ref_sum;
  logic [3:0]  step;
  logic        found;
  logic [8:0]  remainder;
  logic [7:0]  divisor;
  logic [4:0]  quotient;
  logic [2:0]  divide_count;
  logic        quotient_bit;
  logic [8:0]  remainder_next;
  logic [3:0]  frac;
  logic [9:0]  step_offset;
  logic [9:0]  edge_term;
  logic [9:0]  edge_sum;

  assign amplitude_sum = {3'd0, window[9]}  + {3'd0, window[10]} + {3'd0, window[11]} + {3'd0, window[12]}
                       + {3'd0, window[13]} + {3'd0, window[14]} + {3'd0, window[15]} + {3'd0, window[16]};

  assign amplitude_mean = 8'(amplitude_sum >> 3);
  assign found          = (window[1] >= level) && (window[0] < level);
  assign quotient_bit   = remainder >= {1'b0, divisor};
  assign remainder_next = quotient_bit ? remainder - {1'b0, divisor} : remainder;
  assign frac           = quotient[4] ? 4'd15 : quotient[3:0];
  assign step_offset    = {6'd0, step} - 10'd5;
  assign edge_term      = 10'(step_offset << 4) + {6'd0, frac};

  // Stamp arithmetic
  logic [15:0] edge_sample;
  logic [3:0]  edge_frac;
  logic [15:0] distance;
  logic [26:0] current_sub;
  logic [25:0] earlier_sub;

  assign current_sub = {1'b0, snap_sub} - {11'd0, distance};
  assign earlier_sub = snap_previous_length + snap_sub - {10'd0, distance};

  // Sequence one detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      pulse          <= '0;
      edge_req       <= 1'b0;
      edge_word      <= '0;
      word_odd       <= 1'b0;
      second_read    <= 1'b0;
      second_return  <= 1'b0;
      align_count    <= '0;
      window         <= '0;
      amplitude      <= '0;
      level          <= '0;
      ref_sum        <= '0;
      step           <= '0;
      remainder      <= '0;
      divisor        <= '0;
      quotient       <= '0;
      divide_count   <= '0;
      edge_sum       <= '0;
      edge_sample    <= '0;
      edge_frac      <= '0;
      distance       <= '0;
      det_valid      <= 1'b0;
      det_origin     <= '0;
      det_ref        <= '0;
      det_stamp      <= '0;
      det_time_valid <= 1'b0;
    end else if (capture_reset) begin
      state     <= IDLE;
      edge_req  <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      det_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (match) begin
            pulse    <= '0;
            ref_sum  <= '0;
            edge_sum <= '0;
            state    <= COMMIT;
          end
        end

        // Wait until the last sample of pulse four is in the buffer
        COMMIT: begin
          if (!commit_late) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          edge_req      <= 1'b1;
          edge_word     <= window_start[12:3];
          word_odd      <= window_start[3];
          align_count   <= window_start[2:0];
          second_read   <= 1'b0;
          second_return <= 1'b0;
          state         <= READ;
        end

        // Read words W, W+1, then W+2
        READ: begin
          if (edge_gnt) begin
            edge_word   <= edge_word + 10'd2;
            second_read <= 1'b1;
            if (second_read) begin
              edge_req <= 1'b0;
            end
          end
          if (edge_rvalid) begin
            second_return <= 1'b1;
            if (!second_return) begin
              window[7:0]  <= word_odd ? bank1_word : bank0_word;
              window[15:8] <= word_odd ? bank0_word : bank1_word;
            end else begin
              window[23:16] <= word_odd ? bank1_word : bank0_word;
              state         <= ALIGN;
            end
          end
        end

        // Bring sample s-5 to the bottom
        ALIGN: begin
          if (align_count == 3'd0) begin
            state <= AMPLITUDE;
          end else begin
            window      <= {8'd0, window[23:1]};
            align_count <= align_count - 3'd1;
          end
        end

        AMPLITUDE: begin
          amplitude <= amplitude_mean;
          state     <= LEVEL;
        end

        LEVEL: begin
          level   <= (amplitude > half_amp) ? amplitude - half_amp : 8'd0;
          ref_sum <= ref_sum + {2'd0, amplitude};
          step    <= '0;
          state   <= SEARCH;
        end

        // Scan pairs from s-5,s-4 up to s+7,s+8
        SEARCH: begin
          if (found) begin
            remainder    <= {1'b0, level - window[0]};
            divisor      <= window[1] - window[0];
            quotient     <= '0;
            divide_count <= '0;
            state        <= DIVIDE;
          end else if (step == 4'd12) begin
            step     <= 4'd4;
            quotient <= '0;
            state    <= ACCUMULATE;
          end else begin
            window <= {8'd0, window[23:1]};
            step   <= step + 4'd1;
          end
        end

        DIVIDE: begin
          quotient     <= {quotient[3:0], quotient_bit};
          remainder    <= 9'(remainder_next << 1);
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd4) begin
            state <= ACCUMULATE;
          end
        end

        ACCUMULATE: begin
          edge_sum <= edge_sum + edge_term;
          pulse    <= pulse + 2'd1;
          state    <= (pulse == 2'd3) ? FINISH_MEAN : SETUP;
        end

        FINISH_MEAN: begin
          edge_sample <= origin + {{12{edge_sum[9]}}, edge_sum[9:6]};
          edge_frac   <= edge_sum[5:2];
          det_ref     <= ref_sum[9:2];
          state       <= FINISH_DISTANCE;
        end

        FINISH_DISTANCE: begin
          distance <= snap_sn - edge_sample;
          state    <= FINISH_STAMP;
        end

        // Fall back to the previous second when the edge precedes its start
        FINISH_STAMP: begin
          if (current_sub[26]) begin
            det_stamp <= {snap_previous_seconds, earlier_sub, edge_frac};
          end else begin
            det_stamp <= {snap_seconds, current_sub[25:0], edge_frac};
          end
          det_origin     <= origin;
          det_time_valid <= snap_time_valid;
          det_valid      <= (det_ref != 8'd0);
          state          <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
