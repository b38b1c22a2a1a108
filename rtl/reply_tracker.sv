// Reply span tracker

module reply_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] load_origin,
  input  logic [7:0]  load_ref,
  input  logic        load_long,
  input  logic        load_length_known,
  input  logic        load_live,
  input  logic [12:0] load_first_sum,
  input  logic        chip_valid,
  input  logic [15:0] chip_sn,
  input  logic [12:0] chip_sum,
  input  logic [7:0]  chip_sample,
  input  logic [7:0]  band_low,
  input  logic [8:0]  band_high,
  input  logic [15:0] committed_sn,
  input  logic [15:0] probe_origin,
  output logic [15:0] origin,
  output logic [7:0]  reference_amplitude,
  output logic        long_reply,
  output logic        length_known,
  output logic        live,
  output logic [12:0] first_sum,
  output logic [12:0] second_sum,
  output logic [4:0]  first_count,
  output logic [4:0]  second_count,
  output logic        committed,
  output logic        probe_covered
);

  logic [15:0] relative;
  logic [15:0] committed_relative;
  logic [15:0] probe_relative;
  logic [15:0] last_offset;

  assign last_offset = long_reply ? 16'd4799 : 16'd2559;
  assign relative = chip_sn - origin;
  assign committed_relative = committed_sn - origin;
  assign probe_relative = probe_origin - origin;

  // Check the span against the buffer and a new match
  assign committed = length_known && !committed_relative[15] && (committed_relative > last_offset);
  assign probe_covered = probe_relative <= (last_offset - 16'd199);

  // Count bit 0's samples that read as the reply's own pulse
  logic in_band;
  assign in_band = (chip_sample >= band_low) && ({1'b0, chip_sample} < band_high);

  // Follow bit 0 and the last sample in the chip stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
      reference_amplitude <= '0;
      long_reply <= 1'b1;
      length_known <= 1'b0;
      live <= 1'b0;
      first_sum <= '0;
      second_sum <= '0;
      first_count <= '0;
      second_count <= '0;
    end else if (load) begin
      origin <= load_origin;
      reference_amplitude <= load_ref;
      long_reply <= load_long;
      length_known <= load_length_known;
      live <= load_live;
      first_sum <= load_first_sum;
      first_count <= '0;
      second_count <= '0;
    end else if (chip_valid) begin
      if (!length_known && in_band && relative >= 16'd320 && relative <= 16'd339) begin
        first_count <= first_count + 5'd1;
      end
      if (!length_known && in_band && relative >= 16'd340 && relative <= 16'd359) begin
        second_count <= second_count + 5'd1;
      end
      if (!length_known && relative == 16'd339) begin
        first_sum <= chip_sum;
      end
      if (!length_known && relative == 16'd359) begin
        second_sum <= chip_sum;
        long_reply <= first_sum > chip_sum;
        length_known <= 1'b1;
      end
      // Drop live with the sample after the last one, so that the last sample is still tested
      // against the raised threshold. The fall reaches the detector in the cycle in which the CFAR
      // delay presents the sample that dropped it.
      if (live && relative > last_offset) begin
        live <= 1'b0;
      end
    end
  end

endmodule
