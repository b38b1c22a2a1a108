// Record output port

module output_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_reset,
  input  logic        output_hold,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_ready,

  output logic        rec_clk,
  output logic [7:0]  rec_data,
  output logic        rec_valid
);

  logic        launch;
  logic        sending;
  logic        last_word;
  logic [2:0]  byte_index;
  logic [55:0] remaining;
  logic        word_done;
  logic        take_word;

  // Divide the core clock by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_clk <= 1'b0;
    end else begin
      rec_clk <= !rec_clk;
    end
  end

  // Launch only at the edge on which rec_clk rises
  assign launch = !rec_clk;

  assign word_done = byte_index == 3'd7;
  // The hold stops a new record from starting; a record being sent finishes
  assign take_word = launch && !datapath_reset && word_valid && (sending ? (word_done && !last_word) : !output_hold);
  assign word_ready = take_word;

  // Send each word MSB byte first, then one idle cycle after the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      last_word <= 1'b0;
      byte_index <= 3'd0;
      remaining <= 56'd0;
      rec_data <= 8'd0;
      rec_valid <= 1'b0;
    end else if (launch) begin
      if (datapath_reset) begin
        sending <= 1'b0;
        byte_index <= 3'd0;
        rec_data <= 8'd0;
        rec_valid <= 1'b0;
      end else if (take_word) begin
        sending <= 1'b1;
        last_word <= word_last;
        byte_index <= 3'd0;
        remaining <= word_data[55:0];
        rec_data <= word_data[63:56];
        rec_valid <= 1'b1;
      end else if (sending && !word_done) begin
        byte_index <= byte_index + 3'd1;
        remaining <= {remaining[47:0], 8'd0};
        rec_data <= remaining[55:48];
      end else if (sending && last_word) begin
        sending <= 1'b0;
        rec_data <= 8'd0;
        rec_valid <= 1'b0;
      end else begin
        rec_data <= 8'd0;
        rec_valid <= 1'b0;
      end
    end
  end

endmodule
