// Sample buffer

module sample_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture_reset,

  input  logic         sample_valid,
  input  logic [15:0]  sample_sn,
  input  logic [7:0]   sample_y,
  output logic [15:0]  committed_sn,

  input  logic         edge_req,
  input  logic [9:0]   edge_word,
  output logic         edge_gnt,
  output logic         edge_rvalid,

  input  logic         rd_req,
  input  logic [8:0]   rd_row,
  output logic         rd_gnt,
  output logic         rd_rvalid,
  output logic [127:0] rd_rdata,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  output logic [63:0]  bist_dout0,
  output logic [63:0]  bist_dout1
);

  // Pack samples into a word
  logic [6:0][7:0] packed_lanes;
  logic            write_now;

  assign write_now = sample_valid && (sample_sn[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_lanes <= '0;
    end else if (sample_valid && !write_now) begin
      packed_lanes[sample_sn[2:0]] <= sample_y;
    end
  end

  // Arbitrate writes, edge reads and resolver reads
  logic [8:0] edge_row_next;

  assign edge_gnt       = edge_req && !write_now && !capture_reset;
  assign rd_gnt         = !write_now && !edge_req && !capture_reset;
  assign edge_row_next  = edge_word[9:1] + {8'd0, edge_word[0]};

  // Register the macro controls
  logic [1:0]  bank_men;
  logic [1:0]  bank_wen;
  logic [1:0]  bank_ren;
  logic [8:0]  bank0_addr;
  logic [8:0]  bank1_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men   <= '0;
      bank_wen   <= '0;
      bank_ren   <= '0;
      bank0_addr <= '0;
      bank1_addr <= '0;
      write_data <= '0;
    end else if (capture_reset) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else if (write_now) begin
      bank_men   <= sample_sn[3] ? 2'b10 : 2'b01;
      bank_wen   <= sample_sn[3] ? 2'b10 : 2'b01;
      bank_ren   <= '0;
      bank0_addr <= sample_sn[12:4];
      bank1_addr <= sample_sn[12:4];
      write_data <= {sample_y, packed_lanes};
    end else if (edge_req) begin
      bank_men   <= 2'b11;
      bank_wen   <= '0;
      bank_ren   <= 2'b11;
      bank0_addr <= edge_row_next;
      bank1_addr <= edge_word[9:1];
    end else if (rd_req) begin
      bank_men   <= 2'b11;
      bank_wen   <= '0;
      bank_ren   <= 2'b11;
      bank0_addr <= rd_row;
      bank1_addr <= rd_row;
    end else begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end
  end

  // Block the macros at once while the capture reset is held, so that no
  // access falls in the cycle before or after a BIST enable changes.
  logic [1:0] macro_men;

  assign macro_men = bank_men & {2{!capture_reset}};

  // Banks
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;

  sram_sample_bank u_bank0 (
    .clk       (clk),
    .men       (macro_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank0_addr),
    .din       (write_data),
    .dout      (bank0_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_sample_bank u_bank1 (
    .clk       (clk),
    .men       (macro_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank1_addr),
    .din       (write_data),
    .dout      (bank1_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Register read data at the pins
  logic [63:0] bank0_q;
  logic [63:0] bank1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_q <= '0;
      bank1_q <= '0;
    end else begin
      bank0_q <= bank0_dout;
      bank1_q <= bank1_dout;
    end
  end

  assign rd_rdata   = {bank1_q, bank0_q};
  assign bist_dout0 = bank0_q;
  assign bist_dout1 = bank1_q;

  // Track reads in flight
  logic [1:0] edge_pending;
  logic [1:0] rd_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_pending <= '0;
      rd_pending   <= '0;
      edge_rvalid  <= 1'b0;
      rd_rvalid    <= 1'b0;
    end else if (capture_reset) begin
      edge_pending <= '0;
      rd_pending   <= '0;
      edge_rvalid  <= 1'b0;
      rd_rvalid    <= 1'b0;
    end else begin
      edge_pending <= {edge_pending[0], edge_gnt};
      rd_pending   <= {rd_pending[0], rd_gnt && rd_req};
      edge_rvalid  <= edge_pending[1];
      rd_rvalid    <= rd_pending[1];
    end
  end

  // Publish the written words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_sn <= '0;
    end else if (capture_reset) begin
      committed_sn <= '0;
    end else if (write_now) begin
      committed_sn <= sample_sn + 16'd1;
    end
  end

endmodule
