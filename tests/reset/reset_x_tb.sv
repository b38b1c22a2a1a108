// Reset from unknown state

module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam realtime CLK_HALF = 4255.5;
  localparam realtime ADC_HALF = 12500.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] adc_clk = 4'b0;
  wire        rec_clk;
  wire  [7:0] rec_data;
  wire        rec_valid;
  wire        spi_miso;
  wire        irq;
  wire  [7:0] scan_out;
  wire  [3:0] mon;

  // Keep the host idle and the test pins in functional mode
  mlat_chip dut (
    .adc0_clk  (adc_clk[0]),
    .adc0_d    (5'b10110),
    .adc1_clk  (adc_clk[1]),
    .adc1_d    (5'b01001),
    .adc2_clk  (adc_clk[2]),
    .adc2_d    (5'b11100),
    .adc3_clk  (adc_clk[3]),
    .adc3_d    (5'b00011),
    .rec_clk   (rec_clk),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .pps       (1'b0),
    .mon       (mon),
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Run the core clock and the four ADC clocks at their own phases
  always #(CLK_HALF) clk = ~clk;

  for (genvar c = 0; c < 4; c++) begin : g_adc_clock
    initial begin
      #(3100.0 * c + 1700.0);
      forever #(ADC_HALF) adc_clk[c] = ~adc_clk[c];
    end
  end

  wire [19:0] controls = {rec_clk, rec_valid, rec_data, spi_miso, irq, scan_out};

  function automatic string control_names(logic [19:0] value);
    string names[20] = '{"rec_clk", "rec_valid", "rec_data[7]", "rec_data[6]", "rec_data[5]",
                         "rec_data[4]", "rec_data[3]", "rec_data[2]", "rec_data[1]",
                         "rec_data[0]", "spi_miso", "irq", "scan_out[7]", "scan_out[6]",
                         "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                         "scan_out[1]", "scan_out[0]"};
    string text = "";
    for (int i = 0; i < 20; i++) begin
      if ($isunknown(value[19 - i])) begin
        text = {text, " ", names[i]};
      end
    end
    return text;
  endfunction

  int unknown_cycles = 0;
  int first_unknown = -1;

  initial begin
    string dump_file;

    $display("reset: rst_n asserted for %0d clk cycles from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    if ($isunknown(controls)) begin
      $display("reset: during reset, unknown:%s", control_names(controls));
    end else begin
      $display("reset: during reset, every control output is known");
    end

    // Release away from the clock edges
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset: rst_n released at %0t ps", $realtime);

    // Check every control output in the middle of each clk cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown_cycles < 5) begin
          $display("reset: cycle %0d after release, unknown:%s", cycle, control_names(controls));
        end
        if (first_unknown < 0) begin
          first_unknown = cycle;
        end
        unknown_cycles++;
      end
      if (cycle % 100 == 0) begin
        $display("reset: cycle %0d of %0d", cycle, CHECK_CYCLES);
      end
    end

    // Write every variable's value once, for the list of registers still unknown
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #1;
      $dumpoff;
      $display("reset: state written to %s", dump_file);
    end

    if (unknown_cycles == 0) begin
      $display("PASS reset: every control output known for %0d cycles after reset", CHECK_CYCLES);
      $finish;
    end else begin
      $display("FAIL reset: control outputs unknown in %0d of %0d cycles, first at cycle %0d",
               unknown_cycles, CHECK_CYCLES, first_unknown);
      $fatal(1);
    end
  end

endmodule
