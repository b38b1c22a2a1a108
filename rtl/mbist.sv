// Memory BIST controller, March C-

module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,

  output logic             bist_hold,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  input  logic [7:0][63:0] sample_dout,

  output logic             queue_a_men,
  output logic             queue_a_wen,
  output logic             queue_b_men,
  output logic             queue_b_ren,
  input  logic [63:0]      queue_dout,

  output logic             busy,
  output logic             done,
  output logic             done_event,
  output logic [9:0]       fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    RUN,
    DRAIN,
    QUIET,
    LEAVE,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;
  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       op_value;
  logic       last_op;
  logic       element_end;

  // Decode the March C- element
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || (two_ops && phase);
  assign op_value = two_ops && (phase ? element[0] : !element[0]);
  assign element_end = (!two_ops || phase) && (down ? address == 9'd0 : address == 9'd511);
  assign last_op = element == 3'd5 && element_end;

  // Sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            bist_hold <= 1'b1;
            element <= 3'd0;
            address <= 9'd0;
            phase <= 1'b0;
          end
        end
        HOLD: begin
          state <= ENTER;
          bist_en <= 1'b1;
        end
        ENTER, RUN: begin
          state <= last_op ? DRAIN : RUN;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        DRAIN: begin
          state <= QUIET;
        end
        QUIET: begin
          state <= LEAVE;
          bist_en <= 1'b0;
        end
        LEAVE: begin
          state <= FINISH;
          bist_hold <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic issue;
  logic op_read_q;
  logic op_write_q;
  logic op_value_q;

  assign issue = state == ENTER || state == RUN;

  // Register the operation at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_read_q <= 1'b0;
      op_write_q <= 1'b0;
      op_value_q <= 1'b0;
      bist_addr <= 9'd0;
    end else begin
      op_read_q <= issue && !op_write;
      op_write_q <= issue && op_write;
      op_value_q <= issue && op_value;
      bist_addr <= address;
    end
  end

  assign bist_men = op_read_q || op_write_q;
  assign bist_wen = op_write_q;
  assign bist_ren = op_read_q;
  assign bist_din = {64{op_value_q}};
  assign queue_a_men = op_write_q;
  assign queue_a_wen = op_write_q;
  assign queue_b_men = op_read_q;
  assign queue_b_ren = op_read_q;

  logic [2:0] expect_read;
  logic [2:0] expect_value;
  logic [9:0] all_zero;
  logic [9:0] all_one;

  // Delay the expected value to the reduced read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_read <= 3'd0;
      expect_value <= 3'd0;
    end else begin
      expect_read <= {expect_read[1:0], op_read_q};
      expect_value <= {expect_value[1:0], op_value_q};
    end
  end

  // Reduce each macro word to all-zero and all-one flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_zero <= 10'd0;
      all_one <= 10'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        all_zero[i] <= ~|sample_dout[i];
        all_one[i] <= &sample_dout[i];
      end
      all_zero[8] <= ~|queue_dout[31:0];
      all_one[8] <= &queue_dout[31:0];
      all_zero[9] <= ~|queue_dout[63:32];
      all_one[9] <= &queue_dout[63:32];
    end
  end

  // Collect failures and report completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 10'd0;
      done <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= state == FINISH;
      if (state == IDLE && start) begin
        fail <= 10'd0;
        done <= 1'b0;
      end else begin
        if (expect_read[2]) begin
          fail <= fail | (expect_value[2] ? ~all_one : ~all_zero);
        end
        if (state == FINISH) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign busy = state != IDLE;

endmodule
