// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int STREAM_BITS = 2 * WALK_BITS + RANDOM_BITS;
  localparam realtime PERIOD = 40.0;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [7:0]       rec_data;
  wire              rec_clk;
  wire              rec_valid;
  wire              spi_miso;
  wire              irq;
  wire  [3:0]       mon;

  // Hold the SPI frame open, because spi_cs_n high resets its bit counter
  mlat_chip dut (
    .adc0_clk  (1'b0),
    .adc0_d    (5'd0),
    .adc1_clk  (1'b0),
    .adc1_d    (5'd0),
    .adc2_clk  (1'b0),
    .adc2_d    (5'd0),
    .adc3_clk  (1'b0),
    .adc3_d    (5'd0),
    .rec_clk   (rec_clk),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .pps       (1'b0),
    .mon       (mon),
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int     length [CHAINS];
  bit     inverted [CHAINS];
  bit     stream [CHAINS][STREAM_BITS];
  int     errors [CHAINS];

  // Read the chain lengths traced from the netlist
  task automatic read_chains(string file_name);
    int     file;
    string  line;
    int     chain;
    int     flops;
    int     cycles;
    int     invert;
    int     falling;
    int     found;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", file_name);
      $fatal(1);
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d flops %d cycles %d inverted %d falling %d",
                  chain, flops, cycles, invert, falling) == 5) begin
        length[chain] = cycles;
        inverted[chain] = invert[0];
        found++;
        $display("scan: chain %0d, %0d flops, %0d shift cycles", chain, flops, cycles);
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("FAIL scan shift: %0d chains in %s, %0d expected", found, file_name, CHAINS);
      $fatal(1);
    end
  endtask

  // Build each chain's stream: walking one, walking zero, then a
  // pseudo-random tail seeded by the chain number
  task automatic build_streams();
    logic [15:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      for (int b = 0; b < WALK_BITS; b++) begin
        stream[c][b] = (b % 8 == c % 8);
        stream[c][WALK_BITS + b] = (b % 8 != (c + 3) % 8);
      end
      lfsr = 16'hACE1 ^ (16'h1F35 * (c + 1));
      for (int b = 0; b < RANDOM_BITS; b++) begin
        stream[c][2 * WALK_BITS + b] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  initial begin
    string chain_file;
    int    cycles;
    int    failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "chains.txt";
    end
    read_chains(chain_file);
    build_streams();

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      if (length[c] + STREAM_BITS > cycles) begin
        cycles = length[c] + STREAM_BITS;
      end
    end
    $display("scan: shifting %0d cycles in shift mode", cycles);

    // Shift, driving after each rising edge and sampling just before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle < STREAM_BITS ? stream[c][cycle] : 1'b0;
      end
      #(PERIOD / 2 + PERIOD / 8);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        index = cycle - length[c];
        if (index >= 0 && index < STREAM_BITS) begin
          expected = stream[c][index] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4) begin
              $display("scan: chain %0d, cycle %0d, bit %0d: scan_out %b, expected %b",
                       c, cycle, index, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("scan: chain %0d passes, %0d bits after %0d cycles", c, STREAM_BITS, length[c]);
      end else begin
        $display("scan: chain %0d fails, %0d of %0d bits wrong", c, errors[c], STREAM_BITS);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan shift: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
