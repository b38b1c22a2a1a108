// Control and status registers

module reg_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_write,
  input  logic             reg_read,
  input  logic [6:0]       reg_address,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  output logic [7:0][7:0]  compand_base,
  output logic [7:0][5:0]  compand_slope,
  output logic [7:0]       cfar_offset,
  output logic [7:0]       half_amp,
  output logic [7:0]       retrigger,
  output logic [7:0]       conf_diff,
  output logic [7:0]       conf_agree,
  output logic [25:0]      nominal_samples,
  output logic [25:0]      tol_samples,
  output logic [27:0]      nominal_cycles,
  output logic [27:0]      tol_cycles,
  output logic             seconds_write,
  output logic [17:0]      seconds_wdata,
  input  logic [17:0]      seconds,

  output logic             datapath_reset,
  output logic [3:0]       capture_reset,
  output logic             output_hold,
  input  logic             bist_hold,
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_done_event,
  input  logic [9:0]       bist_fail,

  input  logic [3:0]       time_valid,
  input  logic [3:0]       channel_pps_missing,
  input  logic [3:0]       sample_dropped,
  input  logic [3:0][25:0] pps_period,
  input  logic             pps_event,
  input  logic             pps_missing,
  input  logic             slot_drop,
  input  logic             overlap,
  input  logic             redecode_valid,
  input  logic [15:0]      redecode_cycles,
  input  logic             record_stored,

  output logic             irq
);

  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_CONTROL         = 7'h01;
  localparam logic [6:0] ADDR_STATUS          = 7'h02;
  localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS      = 7'h04;
  localparam logic [6:0] ADDR_COMPAND0        = 7'h08;
  localparam logic [6:0] ADDR_CFAR_OFFSET     = 7'h10;
  localparam logic [6:0] ADDR_HALF_AMP        = 7'h11;
  localparam logic [6:0] ADDR_RETRIGGER       = 7'h12;
  localparam logic [6:0] ADDR_CONF_DIFF       = 7'h13;
  localparam logic [6:0] ADDR_CONF_AGREE      = 7'h14;
  localparam logic [6:0] ADDR_NOMINAL_SAMPLES = 7'h18;
  localparam logic [6:0] ADDR_TOL_SAMPLES     = 7'h19;
  localparam logic [6:0] ADDR_NOMINAL_CYCLES  = 7'h1A;
  localparam logic [6:0] ADDR_TOL_CYCLES      = 7'h1B;
  localparam logic [6:0] ADDR_SECONDS         = 7'h1C;
  localparam logic [6:0] ADDR_PPS_PERIOD0     = 7'h20;
  localparam logic [6:0] ADDR_DROPPED0        = 7'h24;
  localparam logic [6:0] ADDR_SLOT_DROPS      = 7'h28;
  localparam logic [6:0] ADDR_REDECODE_MAX    = 7'h29;
  localparam logic [6:0] ADDR_RECORDS         = 7'h2A;
  localparam logic [6:0] ADDR_OVERLAPS        = 7'h2B;
  localparam logic [6:0] ADDR_BIST_CONTROL    = 7'h30;
  localparam logic [6:0] ADDR_BIST_RESULT     = 7'h31;

  localparam logic [31:0] CHIP_ID = 32'h4D4C0001;
  localparam logic [11:0] IRQ_BITS = 12'hF1F;

  logic write_control;
  logic write_irq_enable;
  logic write_irq_status;
  logic write_slot_drops;
  logic write_redecode_max;
  logic write_records;
  logic write_overlaps;
  logic [3:0] write_dropped;

  // Decode writes
  assign write_control = reg_write && reg_address == ADDR_CONTROL;
  assign write_irq_enable = reg_write && reg_address == ADDR_IRQ_ENABLE;
  assign write_irq_status = reg_write && reg_address == ADDR_IRQ_STATUS;
  assign write_slot_drops = reg_write && reg_address == ADDR_SLOT_DROPS;
  assign write_redecode_max = reg_write && reg_address == ADDR_REDECODE_MAX;
  assign write_records = reg_write && reg_address == ADDR_RECORDS;
  assign write_overlaps = reg_write && reg_address == ADDR_OVERLAPS;
  assign seconds_write = reg_write && reg_address == ADDR_SECONDS;
  assign seconds_wdata = reg_wdata[17:0];
  assign bist_start = reg_write && reg_address == ADDR_BIST_CONTROL && reg_wdata[0];

  for (genvar c = 0; c < 4; c++) begin : g_dropped_write
    assign write_dropped[c] = reg_write && reg_address == ADDR_DROPPED0 + 7'(c);
  end

  logic       core_reset;
  logic [3:0] capture_reset_bits;

  // Control, soft resets and the output hold, which rst_n sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      output_hold <= 1'b1;
      capture_reset_bits <= 4'd0;
    end else if (write_control) begin
      core_reset <= reg_wdata[0];
      output_hold <= reg_wdata[1];
      capture_reset_bits <= reg_wdata[7:4];
    end
  end

  assign datapath_reset = core_reset || bist_hold;
  assign capture_reset = capture_reset_bits | {4{datapath_reset}};

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        compand_base[s] <= 8'(32 * s);
        compand_slope[s] <= 6'd16;
      end
      cfar_offset <= 8'd24;
      half_amp <= 8'd16;
      retrigger <= 8'd24;
      conf_diff <= 8'd16;
      conf_agree <= 8'd12;
      nominal_samples <= 26'd40000000;
      tol_samples <= 26'd4000;
      nominal_cycles <= 28'd117500000;
      tol_cycles <= 28'd11750;
    end else if (reg_write) begin
      for (int s = 0; s < 8; s++) begin
        if (reg_address == ADDR_COMPAND0 + 7'(s)) begin
          compand_base[s] <= reg_wdata[7:0];
          compand_slope[s] <= reg_wdata[13:8];
        end
      end
      case (reg_address)
        ADDR_CFAR_OFFSET: cfar_offset <= reg_wdata[7:0];
        ADDR_HALF_AMP: half_amp <= reg_wdata[7:0];
        ADDR_RETRIGGER: retrigger <= reg_wdata[7:0];
        ADDR_CONF_DIFF: conf_diff <= reg_wdata[7:0];
        ADDR_CONF_AGREE: conf_agree <= reg_wdata[7:0];
        ADDR_NOMINAL_SAMPLES: nominal_samples <= reg_wdata[25:0];
        ADDR_TOL_SAMPLES: tol_samples <= reg_wdata[25:0];
        ADDR_NOMINAL_CYCLES: nominal_cycles <= reg_wdata[27:0];
        ADDR_TOL_CYCLES: tol_cycles <= reg_wdata[27:0];
        default: ;
      endcase
    end
  end

  logic [11:0] irq_enable;
  logic [11:0] irq_status;
  logic [11:0] irq_set;

  // Interrupt status, a set winning over a clear in the same cycle
  assign irq_set = {channel_pps_missing, 3'd0, slot_drop, |sample_dropped, bist_done_event, pps_missing, pps_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 12'd0;
      irq_status <= 12'd0;
      irq <= 1'b0;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[11:0] & IRQ_BITS;
      end
      if (write_irq_status) begin
        irq_status <= (irq_status & ~reg_wdata[11:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  logic [3:0][15:0] dropped;
  logic [15:0]      slot_drops;
  logic [15:0]      redecode_max;
  logic [15:0]      records;
  logic [15:0]      overlaps;

  // Event counters, an event in the cycle of a clearing write counting from zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      slot_drops <= 16'd0;
      redecode_max <= 16'd0;
      records <= 16'd0;
      overlaps <= 16'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_dropped[c]) begin
          dropped[c] <= {15'd0, sample_dropped[c]};
        end else if (sample_dropped[c] && dropped[c] != 16'hFFFF) begin
          dropped[c] <= dropped[c] + 16'd1;
        end
      end

      if (write_slot_drops) begin
        slot_drops <= {15'd0, slot_drop};
      end else if (slot_drop && slot_drops != 16'hFFFF) begin
        slot_drops <= slot_drops + 16'd1;
      end

      if (write_redecode_max) begin
        redecode_max <= redecode_valid ? redecode_cycles : 16'd0;
      end else if (redecode_valid && redecode_cycles > redecode_max) begin
        redecode_max <= redecode_cycles;
      end

      if (write_records) begin
        records <= {15'd0, record_stored};
      end else if (record_stored) begin
        records <= records + 16'd1;
      end

      if (write_overlaps) begin
        overlaps <= {15'd0, overlap};
      end else if (overlap) begin
        overlaps <= overlaps + 16'd1;
      end
    end
  end

  logic [31:0] read_value;

  // Select the read value, channel registers reading zero in capture reset
  always_comb begin
    read_value = 32'd0;
    case (reg_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {24'd0, capture_reset_bits, 2'd0, output_hold, core_reset};
      ADDR_STATUS: read_value = {20'd0, 1'b0, |bist_fail, bist_done, bist_busy, irq_status[11:8], time_valid};
      ADDR_IRQ_ENABLE: read_value = {20'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {20'd0, irq_status};
      ADDR_CFAR_OFFSET: read_value = {24'd0, cfar_offset};
      ADDR_HALF_AMP: read_value = {24'd0, half_amp};
      ADDR_RETRIGGER: read_value = {24'd0, retrigger};
      ADDR_CONF_DIFF: read_value = {24'd0, conf_diff};
      ADDR_CONF_AGREE: read_value = {24'd0, conf_agree};
      ADDR_NOMINAL_SAMPLES: read_value = {6'd0, nominal_samples};
      ADDR_TOL_SAMPLES: read_value = {6'd0, tol_samples};
      ADDR_NOMINAL_CYCLES: read_value = {4'd0, nominal_cycles};
      ADDR_TOL_CYCLES: read_value = {4'd0, tol_cycles};
      ADDR_SECONDS: read_value = {14'd0, seconds};
      ADDR_SLOT_DROPS: read_value = {16'd0, slot_drops};
      ADDR_REDECODE_MAX: read_value = {16'd0, redecode_max};
      ADDR_RECORDS: read_value = {16'd0, records};
      ADDR_OVERLAPS: read_value = {16'd0, overlaps};
      ADDR_BIST_RESULT: read_value = {14'd0, bist_busy, bist_done, 6'd0, bist_fail};
      default: ;
    endcase
    for (int s = 0; s < 8; s++) begin
      if (reg_address == ADDR_COMPAND0 + 7'(s)) begin
        read_value = {18'd0, compand_slope[s], compand_base[s]};
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (reg_address == ADDR_PPS_PERIOD0 + 7'(c)) begin
        read_value = capture_reset[c] ? 32'd0 : {6'd0, pps_period[c]};
      end
      if (reg_address == ADDR_DROPPED0 + 7'(c)) begin
        read_value = capture_reset[c] ? 32'd0 : {16'd0, dropped[c]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
