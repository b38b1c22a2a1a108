// Garble resolver front end

module resolver_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cancel,
  input  logic [7:0]   half_amp,
  input  logic         job_valid,
  output logic         job_start,
  output logic         job_done,
  input  logic [15:0]  job_origin,
  input  logic         job_long,
  input  logic [7:0]   job_ref,
  input  logic [7:0]   job_other_ref,
  output logic         rd_req,
  output logic [8:0]   rd_row,
  input  logic         rd_gnt,
  input  logic         rd_rvalid,
  input  logic [127:0] rd_rdata,
  output logic         record_valid,
  input  logic         record_shift,
  input  logic         record_release,
  output logic [7:0]   chunk,
  output logic [7:0]   low_count,
  output logic [34:0]  candidate_index,
  output logic [2:0]   candidate_count
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    READ,
    OFFER
  } state_t;

  localparam logic [1:0] CLASS_EMPTY = 2'd0;
  localparam logic [1:0] CLASS_OWN   = 2'd1;
  localparam logic [1:0] CLASS_OTHER = 2'd2;

  state_t      state;
  logic [15:0] first_sample;
  logic [11:0] last_row_number;
  logic [11:0] end_row;
  logic [11:0] request_row;
  logic        request_done;
  logic [11:0] receive_row;
  logic        receive_done;
  logic        last_row;
  logic [4:0]  distance;
  logic        started;
  logic [12:0] partial;
  logic        boundary;
  logic [12:0] lower_sum;
  logic [12:0] upper_sum;
  logic        chip_valid;
  logic [12:0] chip_sum;
  logic        chip_second;
  logic        level_valid;
  logic        level_second;
  logic [8:0]  level;
  logic [7:0]  empty_limit;
  logic        distance_valid;
  logic        distance_second;
  logic [8:0]  distance_level;
  logic [8:0]  own_distance;
  logic [8:0]  other_distance;
  logic        below_empty;
  logic        class_valid;
  logic        class_second;
  logic [1:0]  chip_class;
  logic [8:0]  class_level;
  logic [8:0]  class_distance;
  logic [1:0]  first_class;
  logic [8:0]  first_level;
  logic [8:0]  first_distance;
  logic        bit_valid;
  logic        bit_value;
  logic [1:0]  bit_confidence;
  logic [6:0]  bit_count;
  logic [6:0]  bit_total;

  // Find the rows that hold the data chips
  assign first_sample = job_origin + 16'd320;
  assign last_row_number = 12'((job_origin + (job_long ? 16'd4799 : 16'd2559)) >> 4);
  assign bit_total = job_long ? 7'd112 : 7'd56;

  assign job_start = (state == IDLE) && job_valid && !cancel;
  assign rd_req = (state == READ) && !request_done;
  assign rd_row = request_row[8:0];
  assign record_valid = (state == OFFER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_row <= '0;
      request_done <= 1'b0;
      end_row <= '0;
      job_done <= 1'b0;
    end else if (cancel) begin
      state <= IDLE;
      request_done <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= READ;
          request_row <= first_sample[15:4];
          request_done <= 1'b0;
          end_row <= last_row_number;
        end
        READ: begin
          if (rd_req && rd_gnt) begin
            request_row <= request_row + 12'd1;
            request_done <= request_row == end_row;
          end
          if (receive_done && bit_count == bit_total) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (record_release) begin
            state <= IDLE;
            job_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Split each row at the next chip boundary
  assign last_row = receive_row == end_row;
  assign boundary = (distance < 5'd16) || (last_row && (distance == 5'd16));

  always_comb begin
    logic [7:0][9:0]  lower_pair;
    logic [7:0][9:0]  upper_pair;
    logic [3:0][10:0] lower_quad;
    logic [3:0][10:0] upper_quad;
    logic [1:0][11:0] lower_octet;
    logic [1:0][11:0] upper_octet;
    logic [15:0][7:0] lower_sample;
    logic [15:0][7:0] upper_sample;
    for (int i = 0; i < 16; i++) begin
      lower_sample[i] = (5'(i) < distance) ? rd_rdata[8*i +: 8] : 8'd0;
      upper_sample[i] = (5'(i) < distance) ? 8'd0 : rd_rdata[8*i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      lower_pair[i] = 10'(lower_sample[2*i]) + 10'(lower_sample[2*i+1]);
      upper_pair[i] = 10'(upper_sample[2*i]) + 10'(upper_sample[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      lower_quad[i] = 11'(lower_pair[2*i]) + 11'(lower_pair[2*i+1]);
      upper_quad[i] = 11'(upper_pair[2*i]) + 11'(upper_pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      lower_octet[i] = 12'(lower_quad[2*i]) + 12'(lower_quad[2*i+1]);
      upper_octet[i] = 12'(upper_quad[2*i]) + 12'(upper_quad[2*i+1]);
    end
    lower_sum = 13'(lower_octet[0]) + 13'(lower_octet[1]);
    upper_sum = 13'(upper_octet[0]) + 13'(upper_octet[1]);
  end

  // Fold the returned row into the chip sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_row <= '0;
      receive_done <= 1'b0;
      distance <= '0;
      started <= 1'b0;
      partial <= '0;
      chip_valid <= 1'b0;
      chip_sum <= '0;
      chip_second <= 1'b0;
    end else if (cancel || (state != READ)) begin
      receive_row <= first_sample[15:4];
      receive_done <= 1'b0;
      distance <= {1'b0, first_sample[3:0]};
      started <= 1'b0;
      partial <= '0;
      chip_valid <= 1'b0;
      chip_second <= 1'b1;
    end else begin
      chip_valid <= 1'b0;
      if (rd_rvalid && !receive_done) begin
        receive_row <= receive_row + 12'd1;
        receive_done <= last_row;
        if (boundary) begin
          distance <= distance + 5'd4;
          started <= 1'b1;
          partial <= upper_sum;
          chip_valid <= started;
          chip_sum <= partial + lower_sum;
          if (started) begin
            chip_second <= !chip_second;
          end
        end else begin
          distance <= distance - 5'd16;
          partial <= partial + lower_sum;
        end
      end
    end
  end

  // Scale each chip to amplitude
  assign empty_limit = (job_ref > half_amp) ? (job_ref - half_amp) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_second <= 1'b0;
      level <= '0;
    end else begin
      level_valid <= chip_valid && !cancel;
      level_second <= chip_second;
      level <= 9'(({8'd0, chip_sum} * 21'd205) >> 12);
    end
  end

  // Measure against both reference amplitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance_second <= 1'b0;
      distance_level <= '0;
      own_distance <= '0;
      other_distance <= '0;
      below_empty <= 1'b0;
    end else begin
      distance_valid <= level_valid && !cancel;
      distance_second <= level_second;
      distance_level <= level;
      own_distance <= (level > {1'b0, job_ref}) ? (level - {1'b0, job_ref}) : ({1'b0, job_ref} - level);
      other_distance <= (level > {1'b0, job_other_ref}) ? (level - {1'b0, job_other_ref}) : ({1'b0, job_other_ref} - level);
      below_empty <= level < {1'b0, empty_limit};
    end
  end

  // Classify each chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_second <= 1'b0;
      chip_class <= CLASS_EMPTY;
      class_level <= '0;
      class_distance <= '0;
    end else begin
      class_valid <= distance_valid && !cancel;
      class_second <= distance_second;
      class_level <= distance_level;
      class_distance <= own_distance;
      if (below_empty) begin
        chip_class <= CLASS_EMPTY;
      end else if (own_distance <= other_distance) begin
        chip_class <= CLASS_OWN;
      end else begin
        chip_class <= CLASS_OTHER;
      end
    end
  end

  // Re-decide each bit from its two chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_class <= CLASS_EMPTY;
      first_level <= '0;
      first_distance <= '0;
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      bit_confidence <= '0;
    end else begin
      bit_valid <= class_valid && class_second && !cancel;
      if (class_valid && !class_second) begin
        first_class <= chip_class;
        first_level <= class_level;
        first_distance <= class_distance;
      end
      // Take bit 0 from the job's length, decided before the job, so that the record's first bit
      // agrees with its size
      if (bit_count == 7'd0) begin
        bit_value <= job_long;
        bit_confidence <= 2'd3;
      end else if (first_class == CLASS_OWN && chip_class != CLASS_OWN) begin
        bit_value <= 1'b1;
        bit_confidence <= 2'd3;
      end else if (first_class != CLASS_OWN && chip_class == CLASS_OWN) begin
        bit_value <= 1'b0;
        bit_confidence <= 2'd3;
      end else if (first_class == CLASS_OWN) begin
        bit_value <= first_distance <= class_distance;
        bit_confidence <= 2'd1;
      end else if (first_class == CLASS_OTHER && chip_class == CLASS_EMPTY) begin
        bit_value <= 1'b1;
        bit_confidence <= 2'd0;
      end else if (first_class == CLASS_EMPTY && chip_class == CLASS_OTHER) begin
        bit_value <= 1'b0;
        bit_confidence <= 2'd0;
      end else begin
        bit_value <= first_level >= class_level;
        bit_confidence <= 2'd0;
      end
    end
  end

  // Collect bits and candidates
  reply_collector u_collector (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (job_start),
    .bit_valid       (bit_valid && (state == READ)),
    .bit_value       (bit_value),
    .bit_confidence  (bit_confidence),
    .long_reply      (job_long),
    .shift           (record_shift && (state == OFFER)),
    .bit_count       (bit_count),
    .chunk           (chunk),
    .low_count       (low_count),
    .candidate_index (candidate_index),
    .candidate_count (candidate_count)
  );

endmodule
