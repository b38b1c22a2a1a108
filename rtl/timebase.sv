// Core time base

module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  input  logic [27:0] nominal_cycles,
  input  logic [27:0] tol_cycles,
  input  logic        seconds_write,
  input  logic [17:0] seconds_wdata,
  output logic [17:0] seconds,
  output logic        pps_event,
  output logic        pps_missing
);

  logic        pps_sync;
  logic        pps_delayed;
  logic        pps_rise;
  logic [27:0] pps_cycles;
  logic [27:0] missing_limit;
  logic [27:0] wrap_step;
  logic        advance;
  logic        late;

  // Synchronize the PPS input and find its rising edge
  synchronizer u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_delayed <= 1'b0;
    end else begin
      pps_delayed <= pps_sync;
    end
  end

  assign pps_rise = pps_sync && !pps_delayed;

  // Precompute the limit and the step taken when a PPS is missing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_limit <= 28'd117511750;
      wrap_step <= 28'd117499999;
    end else begin
      missing_limit <= nominal_cycles + tol_cycles;
      wrap_step <= nominal_cycles - 28'd1;
    end
  end

  assign late = pps_cycles >= missing_limit;
  assign advance = pps_rise ? (pps_cycles >= {1'b0, nominal_cycles[27:1]}) : late;

  // Count cycles since the last PPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_cycles <= 28'd0;
    end else if (pps_rise) begin
      pps_cycles <= 28'd0;
    end else if (late) begin
      pps_cycles <= pps_cycles - wrap_step;
    end else begin
      pps_cycles <= pps_cycles + 28'd1;
    end
  end

  // Advance the seconds once a second, a register write taking precedence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= 18'd0;
    end else if (seconds_write) begin
      seconds <= seconds_wdata;
    end else if (advance) begin
      seconds <= seconds + 18'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_event <= 1'b0;
      pps_missing <= 1'b0;
    end else begin
      pps_event <= pps_rise;
      pps_missing <= late && !pps_rise;
    end
  end

endmodule
