// ADC capture and channel time

module adc_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_async,
  input  logic             test_mode,
  input  logic             capture_reset,

  input  logic             adc_clk,
  input  logic [4:0]       adc_d,
  input  logic             pps,

  input  logic [7:0][7:0]  compand_base,
  input  logic [7:0][5:0]  compand_slope,
  input  logic [25:0]      nominal_samples,
  input  logic [25:0]      tol_samples,
  input  logic [17:0]      core_seconds,

  output logic             sample_valid,
  output logic [15:0]      sample_sn,
  output logic [7:0]       sample_y,

  output logic [25:0]      sub_count,
  output logic [17:0]      seconds,
  output logic [17:0]      previous_seconds,
  output logic [25:0]      previous_length,
  output logic             time_valid,

  output logic             sample_dropped,
  output logic             pps_missing,
  output logic             pps_flag,
  output logic [25:0]      pps_period
);

  // Reset sequencing
  logic capture_reset_q;
  logic read_rst_sync_n;
  logic read_rst_n;
  logic write_rst_sync_n;
  logic write_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_reset_q <= 1'b1;
    end else begin
      capture_reset_q <= capture_reset;
    end
  end

  // Keep the capture reset register off the synchronizer in test mode,
  // because scan shift through that register would reset its stages.
  logic read_rst_request_n;

  reset_mux u_read_request_mux (
    .functional_rst_n (rst_n & ~capture_reset_q),
    .test_rst_n       (rst_n_async),
    .test_mode        (test_mode),
    .rst_n            (read_rst_request_n)
  );

  reset_synchronizer u_read_reset (
    .clk         (clk),
    .rst_n_async (read_rst_request_n),
    .rst_n       (read_rst_sync_n)
  );

  // The write side is released only after the read side, so the FIFO
  // reads empty until both sides have left reset.
  reset_synchronizer u_write_reset (
    .clk         (adc_clk),
    .rst_n_async (rst_n_async & read_rst_n),
    .rst_n       (write_rst_sync_n)
  );

  // Take the pad reset directly in test mode, to keep scan shift free of
  // resets launched from other flops.
  reset_mux u_read_reset_mux (
    .functional_rst_n (read_rst_sync_n),
    .test_rst_n       (rst_n_async),
    .test_mode        (test_mode),
    .rst_n            (read_rst_n)
  );

  reset_mux u_write_reset_mux (
    .functional_rst_n (write_rst_sync_n),
    .test_rst_n       (rst_n_async),
    .test_mode        (test_mode),
    .rst_n            (write_rst_n)
  );

  // DDR pin capture
  logic [4:0] high_half;
  logic [4:0] low_half;
  logic       primed;

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      high_half <= '0;
      primed    <= 1'b0;
    end else begin
      high_half <= adc_d;
      primed    <= 1'b1;
    end
  end

  always_ff @(negedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= adc_d;
    end
  end

  // PPS in the ADC domain
  logic pps_sync;
  logic pps_sync_q;
  logic pps_armed;
  logic pps_edge;

  synchronizer #(.WIDTH(1)) u_pps_sync (
    .clk   (adc_clk),
    .rst_n (write_rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  // Hold the delayed copy high until the synchronizer passes its first real
  // sample. The synchronizer reads 0 for two cycles after release, so a PPS
  // already high at release would otherwise look like an edge.
  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pps_armed <= 1'b0;
    end else begin
      pps_armed <= primed;
    end
  end

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pps_sync_q <= 1'b1;
    end else if (pps_armed) begin
      pps_sync_q <= pps_sync;
    end
  end

  assign pps_edge = pps_sync & ~pps_sync_q;

  // FIFO pointers
  logic [3:0]  read_gray;

  // FIFO write side
  logic [10:0] fifo_mem [8];
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic [3:0]  write_bin_next;
  logic        fifo_full;
  logic        drop_toggle;

  synchronizer #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (adc_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_bin_next = write_bin + 4'd1;
  assign fifo_full      = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin   <= '0;
      write_gray  <= '0;
      drop_toggle <= 1'b0;
    end else if (primed) begin
      if (fifo_full) begin
        drop_toggle <= ~drop_toggle;
      end else begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        fifo_mem[i] <= '0;
      end
    end else if (primed && !fifo_full) begin
      fifo_mem[write_bin[2:0]] <= {pps_edge, high_half, low_half};
    end
  end

  // FIFO read side
  logic [3:0] read_bin;
  logic [3:0] write_gray_sync;
  logic [3:0] read_bin_next;
  logic       fifo_empty;

  synchronizer #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_bin_next = read_bin + 4'd1;
  assign fifo_empty    = (read_gray == write_gray_sync);

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (!fifo_empty) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Drop events
  logic drop_sync;
  logic drop_sync_q;

  synchronizer #(.WIDTH(1)) u_drop_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_sync_q <= 1'b0;
    end else begin
      drop_sync_q <= drop_sync;
    end
  end

  // Pop one sample
  logic       pop_valid;
  logic [9:0] pop_x;
  logic       pop_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_x     <= '0;
      pop_flag  <= 1'b0;
    end else begin
      pop_valid <= !fifo_empty && !capture_reset;
      if (!fifo_empty) begin
        pop_x    <= fifo_mem[read_bin[2:0]][9:0];
        pop_flag <= fifo_mem[read_bin[2:0]][10];
      end
    end
  end

  // Select the companding segment
  logic       segment_valid;
  logic       segment_flag;
  logic [7:0] segment_base;
  logic [5:0] segment_slope;
  logic [6:0] segment_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid  <= 1'b0;
      segment_flag   <= 1'b0;
      segment_base   <= '0;
      segment_slope  <= '0;
      segment_offset <= '0;
    end else begin
      segment_valid <= pop_valid && !capture_reset;
      if (pop_valid) begin
        segment_flag   <= pop_flag;
        segment_base   <= compand_base[pop_x[9:7]];
        segment_slope  <= compand_slope[pop_x[9:7]];
        segment_offset <= pop_x[6:0];
      end
    end
  end

  // Apply the segment
  logic [12:0] segment_product;
  logic [8:0]  companded;

  assign segment_product = segment_offset * segment_slope;
  assign companded       = {1'b0, segment_base} + 9'(segment_product >> 6);

  // Hold the second limits one stage ahead
  logic [25:0] wrap_point;
  logic [25:0] nominal_less_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_point       <= '0;
      nominal_less_one <= '0;
    end else begin
      wrap_point       <= nominal_samples + tol_samples - 26'd1;
      nominal_less_one <= nominal_samples - 26'd1;
    end
  end

  // Number the samples
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_y     <= '0;
      sample_sn    <= '0;
      started      <= 1'b0;
    end else if (capture_reset) begin
      sample_valid <= 1'b0;
      sample_sn    <= '0;
      started      <= 1'b0;
    end else begin
      sample_valid <= segment_valid;
      if (segment_valid) begin
        sample_y  <= companded[8] ? 8'hFF : companded[7:0];
        sample_sn <= started ? sample_sn + 16'd1 : 16'd0;
        started   <= 1'b1;
      end
    end
  end

  // Count samples within the second
  logic        pps_seen;
  logic        second_wrap;
  logic [25:0] sub_next;

  assign second_wrap = started && (sub_count == wrap_point);

  always_comb begin
    if (segment_flag || !started) begin
      sub_next = '0;
    end else if (second_wrap) begin
      sub_next = sub_count - nominal_less_one;
    end else begin
      sub_next = sub_count + 26'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_count        <= '0;
      seconds          <= '0;
      previous_seconds <= '0;
      previous_length  <= '0;
      pps_period       <= '0;
      pps_seen         <= 1'b0;
      pps_flag         <= 1'b0;
      pps_missing      <= 1'b0;
    end else if (capture_reset) begin
      sub_count        <= '0;
      seconds          <= '0;
      previous_seconds <= '0;
      previous_length  <= '0;
      pps_period       <= '0;
      pps_seen         <= 1'b0;
      pps_flag         <= 1'b0;
      pps_missing      <= 1'b0;
    end else begin
      pps_flag    <= segment_valid && segment_flag;
      pps_missing <= segment_valid && !segment_flag && second_wrap;
      if (segment_valid) begin
        sub_count <= sub_next;
        if (segment_flag) begin
          seconds          <= core_seconds;
          previous_seconds <= seconds;
          previous_length  <= started ? sub_count + 26'd1 : 26'd0;
          pps_seen         <= 1'b1;
          if (pps_seen) begin
            pps_period <= sub_count + 26'd1;
          end
        end else if (second_wrap) begin
          seconds          <= seconds + 18'd1;
          previous_seconds <= seconds;
          previous_length  <= nominal_samples;
        end
      end
    end
  end

  // Track time validity
  logic [3:0] gap_count;
  logic       gap_hit;

  assign gap_hit = !pop_valid && (gap_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count      <= '0;
      time_valid     <= 1'b0;
      sample_dropped <= 1'b0;
    end else if (capture_reset) begin
      gap_count      <= '0;
      time_valid     <= 1'b0;
      sample_dropped <= 1'b0;
    end else begin
      sample_dropped <= drop_sync ^ drop_sync_q;
      if (pop_valid) begin
        gap_count <= '0;
      end else if (gap_count != 4'd15) begin
        gap_count <= gap_count + 4'd1;
      end
      if (sample_dropped || gap_hit) begin
        time_valid <= 1'b0;
      end else if (segment_valid && segment_flag) begin
        time_valid <= 1'b1;
      end
    end
  end

endmodule
