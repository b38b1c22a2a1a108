// Record queue

module record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         datapath_reset,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_channel,
  input  logic         rec_long,
  input  logic         rec_overlapped,
  input  logic         rec_repair_attempted,
  input  logic [1:0]   rec_bits_changed,
  input  logic         rec_time_valid,
  input  logic [7:0]   rec_ref,
  input  logic [47:0]  rec_stamp,
  input  logic [23:0]  rec_syndrome,
  input  logic [7:0]   rec_low_conf,
  input  logic [111:0] rec_bits,
  output logic         record_stored,

  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_last,
  input  logic         word_ready,

  input  logic         bist_en,
  input  logic         bist_a_men,
  input  logic         bist_a_wen,
  input  logic [8:0]   bist_a_addr,
  input  logic [63:0]  bist_a_din,
  input  logic         bist_b_men,
  input  logic         bist_b_ren,
  input  logic [8:0]   bist_b_addr,
  output logic [63:0]  bist_dout
);

  logic [9:0]  write_pointer;
  logic [9:0]  commit_pointer;
  logic [9:0]  read_pointer;
  logic [1:0]  write_index;
  logic [9:0]  used_words;
  logic        fits;
  logic        last_index;
  logic        write_word;
  logic [63:0] write_data;

  // Check space for the whole record at its first word
  assign used_words = write_pointer - read_pointer;
  assign fits = rec_long ? (used_words <= 10'd508) : (used_words <= 10'd509);
  assign last_index = rec_long ? (write_index == 2'd3) : (write_index == 2'd2);

  assign write_word = rec_valid && !datapath_reset && (write_index != 2'd0 || fits);
  assign rec_ready = rec_valid && !datapath_reset && (write_index == 2'd0 ? !fits : last_index);
  assign record_stored = write_word && last_index;

  // Select the word being written
  always_comb begin
    case (write_index)
      2'd0: write_data = {rec_channel, rec_long, rec_overlapped, rec_repair_attempted, rec_bits_changed,
                          rec_time_valid, rec_ref, rec_stamp};
      2'd1: write_data = {rec_syndrome, rec_low_conf, 32'd0};
      2'd2: write_data = rec_bits[111:48];
      default: write_data = {rec_bits[47:0], 16'd0};
    endcase
  end

  // Advance the write side one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      write_pointer <= 10'd0;
      commit_pointer <= 10'd0;
    end else if (datapath_reset) begin
      write_index <= 2'd0;
      write_pointer <= 10'd0;
      commit_pointer <= 10'd0;
    end else if (write_word) begin
      write_pointer <= write_pointer + 10'd1;
      if (last_index) begin
        write_index <= 2'd0;
        commit_pointer <= write_pointer + 10'd1;
      end else begin
        write_index <= write_index + 2'd1;
      end
    end
  end

  logic        read_issue;
  logic        read_pending;
  logic        fetched;
  logic [63:0] dout;
  logic [63:0] dout_q;
  logic [1:0]  read_index;
  logic        record_long;

  // Fetch a committed word into the output register
  assign read_issue = !datapath_reset && !word_valid && !read_pending && !fetched && (read_pointer != commit_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fetched <= 1'b0;
    end else if (datapath_reset) begin
      read_pending <= 1'b0;
      fetched <= 1'b0;
    end else begin
      read_pending <= read_issue;
      fetched <= read_pending;
    end
  end

  // Register read data with no logic ahead of the flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= 64'd0;
    end else begin
      dout_q <= dout;
    end
  end

  assign bist_dout = dout_q;

  // Hold the word until the output port takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 64'd0;
    end else if (datapath_reset) begin
      word_valid <= 1'b0;
    end else if (fetched) begin
      word_valid <= 1'b1;
      word_data <= dout_q;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  // Track the position within the record
  assign word_last = (read_index == 2'd3) || (read_index == 2'd2 && !record_long);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      read_index <= 2'd0;
      record_long <= 1'b0;
    end else if (datapath_reset) begin
      read_pointer <= 10'd0;
      read_index <= 2'd0;
      record_long <= 1'b0;
    end else if (word_valid && word_ready) begin
      read_pointer <= read_pointer + 10'd1;
      if (read_index == 2'd0) begin
        record_long <= word_data[61];
      end
      if (word_last) begin
        read_index <= 2'd0;
      end else begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // Store 64-bit words in two 32-bit banks side by side
  sram_record_bank u_bank_low (
    .clk         (clk),
    .a_men       (write_word),
    .a_wen       (write_word),
    .a_ren       (1'b0),
    .a_addr      (write_pointer[8:0]),
    .a_din       (write_data[31:0]),
    .a_dout      (),
    .b_men       (read_issue),
    .b_wen       (1'b0),
    .b_ren       (read_issue),
    .b_addr      (read_pointer[8:0]),
    .b_din       (32'd0),
    .b_dout      (dout[31:0]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (1'b0),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din[31:0]),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (32'd0)
  );

  sram_record_bank u_bank_high (
    .clk         (clk),
    .a_men       (write_word),
    .a_wen       (write_word),
    .a_ren       (1'b0),
    .a_addr      (write_pointer[8:0]),
    .a_din       (write_data[63:32]),
    .a_dout      (),
    .b_men       (read_issue),
    .b_wen       (1'b0),
    .b_ren       (read_issue),
    .b_addr      (read_pointer[8:0]),
    .b_din       (32'd0),
    .b_dout      (dout[63:32]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (1'b0),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din[63:32]),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (32'd0)
  );

endmodule
