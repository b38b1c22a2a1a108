// Chip sums and CFAR threshold

module cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_reset,

  input  logic        sample_valid,
  input  logic [15:0] sample_sn,
  input  logic [7:0]  sample_y,
  input  logic [7:0]  cfar_offset,

  output logic        chip_valid,
  output logic [15:0] chip_sn,
  output logic [12:0] chip_sum,
  output logic [7:0]  chip_sample,

  output logic        test_valid,
  output logic [15:0] test_sn,
  output logic [7:0]  test_y,
  output logic [7:0]  threshold
);

  // Keep the gated clocks running in reset, so that a simulation that starts
  // with the reset already low still clears the registers behind them.

  // Sample window
  logic            window_clk;
  logic [19:0][7:0] window;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (sample_valid || capture_reset || !rst_n),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (capture_reset) begin
      window <= '0;
    end else begin
      window <= {window[18:0], sample_y};
    end
  end

  assign chip_sample = window[0];

  // Running chip sum
  logic [4:0] phase;
  logic       cell_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_sn    <= '0;
      chip_sum   <= '0;
      phase      <= '0;
      cell_end   <= 1'b0;
    end else if (capture_reset) begin
      chip_valid <= 1'b0;
      chip_sum   <= '0;
      phase      <= '0;
      cell_end   <= 1'b0;
    end else begin
      chip_valid <= sample_valid;
      cell_end   <= sample_valid && (phase == 5'd19);
      if (sample_valid) begin
        chip_sn  <= sample_sn;
        chip_sum <= chip_sum + {5'd0, sample_y} - {5'd0, window[19]};
        phase    <= (phase == 5'd19) ? 5'd0 : phase + 5'd1;
      end
    end
  end

  // Cell history
  logic             history_clk;
  logic             cell_update;
  logic [20:0][12:0] history;

  assign cell_update = chip_valid && cell_end;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (cell_update || capture_reset || !rst_n),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (capture_reset) begin
      history <= '0;
    end else begin
      history <= {history[19:0], chip_sum};
    end
  end

  // Leading and lagging window sums
  logic [15:0] lead_sum;
  logic [15:0] lag_sum;
  logic [4:0]  cell_count;
  logic        sums_updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_sum     <= '0;
      lag_sum      <= '0;
      cell_count   <= '0;
      sums_updated <= 1'b0;
    end else if (capture_reset) begin
      lead_sum     <= '0;
      lag_sum      <= '0;
      cell_count   <= '0;
      sums_updated <= 1'b0;
    end else begin
      sums_updated <= cell_update;
      if (cell_update) begin
        lag_sum  <= lag_sum + {3'd0, chip_sum} - {3'd0, history[7]};
        lead_sum <= lead_sum + {3'd0, history[12]} - {3'd0, history[20]};
        if (cell_count != 5'd21) begin
          cell_count <= cell_count + 5'd1;
        end
      end
    end
  end

  // Scale the noise floor
  logic [12:0] floor_sum;
  logic        floor_ready;
  logic        floor_updated;
  logic [8:0]  floor_level;
  logic        level_ready;
  logic        level_updated;
  logic [8:0]  floor_scaled;

  assign floor_scaled = 9'(({8'd0, floor_sum} * 21'd205) >> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_sum     <= '0;
      floor_ready   <= 1'b0;
      floor_updated <= 1'b0;
      floor_level   <= '0;
      level_ready   <= 1'b0;
      level_updated <= 1'b0;
    end else if (capture_reset) begin
      floor_ready   <= 1'b0;
      floor_updated <= 1'b0;
      level_ready   <= 1'b0;
      level_updated <= 1'b0;
    end else begin
      floor_updated <= sums_updated;
      level_updated <= floor_updated;
      if (sums_updated) begin
        floor_sum   <= 13'(({1'b0, lead_sum} + {1'b0, lag_sum}) >> 4);
        floor_ready <= (cell_count == 5'd21);
      end
      if (floor_updated) begin
        floor_level <= floor_scaled;
        level_ready <= floor_ready;
      end
    end
  end

  // Publish the threshold
  logic [9:0] threshold_sum;

  assign threshold_sum = {1'b0, floor_level} + {2'd0, cfar_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 8'hFF;
    end else if (capture_reset) begin
      threshold <= 8'hFF;
    end else if (level_updated) begin
      if (!level_ready || threshold_sum > 10'd255) begin
        threshold <= 8'hFF;
      end else begin
        threshold <= threshold_sum[7:0];
      end
    end
  end

  // Delay samples to meet the threshold of the cell they follow
  logic [2:0]        delay_valid;
  logic [2:0][15:0]  delay_sn;
  logic [2:0][7:0]   delay_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_sn    <= '0;
      delay_y     <= '0;
    end else if (capture_reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], chip_valid};
      delay_sn    <= {delay_sn[1:0], chip_sn};
      delay_y     <= {delay_y[1:0], window[0]};
    end
  end

  assign test_valid = delay_valid[2];
  assign test_sn    = delay_sn[2];
  assign test_y     = delay_y[2];

endmodule
