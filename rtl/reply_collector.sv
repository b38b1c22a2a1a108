// Reply bit collector

module reply_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [1:0]  bit_confidence,
  input  logic        long_reply,
  input  logic        shift,
  output logic [6:0]  bit_count,
  output logic [7:0]  chunk,
  output logic [7:0]  low_count,
  output logic [34:0] candidate_index,
  output logic [2:0]  candidate_count
);

  logic [111:0] bits;
  logic         format_11;
  logic [1:0]   entry_confidence [5];
  logic [6:0]   entry_index [5];
  logic [4:0]   entry_not_above;
  logic [6:0]   last_allowed;
  logic         eligible;

  // Mark candidates that may stay ahead of the new bit
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      entry_not_above[i] = (3'(i) < candidate_count) && (entry_confidence[i] <= bit_confidence);
    end
  end

  // Keep confident bits and the last seven bits of a DF11 reply out of the candidates
  assign last_allowed = long_reply ? 7'd104 : 7'd48;
  assign eligible = (bit_confidence != 2'd3) && !(format_11 && (bit_count > last_allowed));

  // Shift bits in, first bit towards the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      bit_count <= '0;
      format_11 <= 1'b0;
      low_count <= '0;
    end else if (clear) begin
      bits <= '0;
      bit_count <= '0;
      format_11 <= 1'b0;
      low_count <= '0;
    end else if (bit_valid) begin
      bits <= {bits[110:0], bit_value};
      bit_count <= bit_count + 7'd1;
      if (bit_count == 7'd4) begin
        format_11 <= ({bits[3:0], bit_value} == 5'd11);
      end
      if (bit_confidence != 2'd3) begin
        low_count <= low_count + 8'd1;
      end
    end else if (shift) begin
      bits <= {bits[103:0], 8'd0};
    end
  end

  // Insert into the sorted candidate list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_count <= '0;
      for (int i = 0; i < 5; i++) begin
        entry_confidence[i] <= '0;
        entry_index[i] <= '0;
      end
    end else if (clear) begin
      candidate_count <= '0;
    end else if (bit_valid && eligible) begin
      if (candidate_count != 3'd5) begin
        candidate_count <= candidate_count + 3'd1;
      end
      for (int i = 0; i < 5; i++) begin
        if (!entry_not_above[i]) begin
          if (i == 0 || entry_not_above[(i == 0) ? 0 : i - 1]) begin
            entry_confidence[i] <= bit_confidence;
            entry_index[i] <= bit_count;
          end else begin
            entry_confidence[i] <= entry_confidence[(i == 0) ? 0 : i - 1];
            entry_index[i] <= entry_index[(i == 0) ? 0 : i - 1];
          end
        end
      end
    end
  end

  assign chunk = long_reply ? bits[111:104] : bits[55:48];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      candidate_index[7*i +: 7] = entry_index[i];
    end
  end

endmodule
