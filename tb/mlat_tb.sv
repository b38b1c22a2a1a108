// Koszalite-MLAT top-level testbench

module mlat_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 4096;
  localparam int LEVEL_DEPTH = 65536;
  localparam int RECORD_DEPTH = 1024;
  localparam int SEGMENT_DEPTH = 16;
  localparam longint SPI_HALF_PS = 20000;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_NONZERO = 8'h03;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h04;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h05;
  localparam logic [7:0] OP_PPS_HIGH = 8'h06;
  localparam logic [7:0] OP_PPS_LOW = 8'h07;
  localparam logic [7:0] OP_ABORT = 8'h08;
  localparam logic [7:0] OP_FIGURE_REDECODE = 8'h09;
  localparam logic [7:0] OP_FIGURE_DROPS = 8'h0A;
  localparam logic [7:0] OP_IRQ = 8'h0B;
  localparam logic [7:0] OP_QUIET_ON = 8'h0C;
  localparam logic [7:0] OP_QUIET_OFF = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0E;
  localparam logic [7:0] OP_READ_PRINT = 8'h0F;

  // Chip pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [3:0] adc_clk = 4'b0;
  logic [4:0] adc_d [4];
  logic pps = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'b0;
  wire spi_miso;
  wire irq;
  wire rec_clk;
  wire [7:0] rec_data;
  wire rec_valid;
  wire [7:0] scan_out;
  wire [3:0] mon;

  mlat_chip dut (
    .adc0_clk  (adc_clk[0]),
    .adc0_d    (adc_d[0]),
    .adc1_clk  (adc_clk[1]),
    .adc1_d    (adc_d[1]),
    .adc2_clk  (adc_clk[2]),
    .adc2_d    (adc_d[2]),
    .adc3_clk  (adc_clk[3]),
    .adc3_d    (adc_d[3]),
    .rec_clk   (rec_clk),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .pps       (pps),
    .mon       (mon),
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Raise spi_cs_n at time 0 so that its asynchronous clear takes effect in
  // simulation, as its level does in silicon
  initial begin
    spi_cs_n = 1'b1;
  end

  // Case data
  string test_name;
  logic [127:0] stim [STIM_DEPTH];
  logic [39:0] levels [LEVEL_DEPTH];
  logic [263:0] expected [RECORD_DEPTH];
  bit expected_used [RECORD_DEPTH];
  int stim_count;
  int level_count;
  int expected_count;
  int level_first [4];
  int level_last [4];
  int floor_level [4];
  int noise_span [4];
  int unsigned noise_seed [4];
  longint start_ps [4];
  int segment_count [4];
  int segment_sample [4][SEGMENT_DEPTH];
  longint segment_period [4][SEGMENT_DEPTH];
  longint segment_delay [4][SEGMENT_DEPTH];
  bit loaded = 1'b0;

  // Run state
  int error_count = 0;
  string first_error = "";
  bit quiet = 1'b0;
  bit reset_seen = 1'b0;
  bit hold = 1'b1;
  int received = 0;
  longint end_ns = 0;

  function automatic void report_error(string text);
    $display("[%0t ns] ERROR %s", $time / 1000, text);
    if (error_count == 0)
      first_error = text;
    error_count++;
  endfunction

  task automatic stop_fail(string text);
    $display("[%0t ns] BENCH FAIL %s", $time / 1000, text);
    $finish;
    forever #1000000;
  endtask

  // Load case files
  initial begin
    logic [127:0] line;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    for (int index = 0; index < LEVEL_DEPTH; index++)
      levels[index] = '0;
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      expected[index] = '0;
      expected_used[index] = 1'b0;
    end
    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = '0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".levels.hex"}, levels);
    $readmemh({"tests/cases/", test_name, ".records.hex"}, expected);

    // Split the stimulus by type
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count][127:120] != 8'hFF) begin
      line = stim[stim_count];
      if (line[127:120] == 8'h01) begin
        floor_level[line[113:112]] = int'(line[105:96]);
        noise_span[line[113:112]] = int'(line[95:88]);
        noise_seed[line[113:112]] = line[87:56];
        start_ps[line[113:112]] = longint'(line[55:0]);
        segment_count[line[113:112]] = 0;
      end else if (line[127:120] == 8'h02) begin
        automatic int channel = int'(line[113:112]);
        segment_sample[channel][segment_count[channel]] = int'(line[111:80]);
        segment_period[channel][segment_count[channel]] = longint'(line[79:56]);
        segment_delay[channel][segment_count[channel]] = longint'(line[55:0]);
        segment_count[channel]++;
      end else if (line[127:120] == 8'h04 && line[119:112] == OP_END) begin
        end_ns = longint'(line[103:64]);
      end else if (line[127:120] == 8'h00) begin
        stop_fail({"stimulus file of ", test_name, " missing or cut short"});
      end
      stim_count++;
    end
    if (stim_count == STIM_DEPTH || end_ns == 0)
      stop_fail({"stimulus file of ", test_name, " has no end"});

    level_count = 0;
    for (int channel = 0; channel < 4; channel++) begin
      level_first[channel] = LEVEL_DEPTH;
      level_last[channel] = 0;
    end
    while (level_count < LEVEL_DEPTH && levels[level_count][15:10] != 6'd0) begin
      automatic int channel = int'(levels[level_count][39:38]);
      if (level_first[channel] == LEVEL_DEPTH)
        level_first[channel] = level_count;
      level_last[channel] = level_count + 1;
      level_count++;
    end
    expected_count = 0;
    while (expected_count < RECORD_DEPTH && expected[expected_count][263])
      expected_count++;
    $display("bench: run %s, %0d level runs, %0d expected records, end at %0d ns",
             test_name, level_count, expected_count, end_ns);
    loaded = 1'b1;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((end_ns + 400000) * 1000);
    stop_fail("watchdog expired");
  end

  // Core clock
  initial begin
    real period_ns;
    longint high_ps;
    longint low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.511;
    high_ps = longint'(period_ns * 500.0);
    low_ps = longint'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps) clk = 1'b1;
      #(high_ps) clk = 1'b0;
    end
  end

  // ADC channels
  task automatic adc_channel(input int channel);
    int unsigned state;
    int sample;
    int level_index;
    int segment;
    int base;
    int value;
    longint period;
    longint quarter;
    logic [9:0] word;
    state = noise_seed[channel];
    level_index = level_first[channel];
    segment = 0;
    period = 25000;
    #(start_ps[channel]);
    for (sample = 0; ; sample++) begin
      if (segment < segment_count[channel] && segment_sample[channel][segment] == sample) begin
        #(segment_delay[channel][segment]);
        period = segment_period[channel][segment];
        segment++;
      end

      // Pick the level and its noise
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      base = floor_level[channel];
      while (level_index < level_last[channel]
             && int'(levels[level_index][37:16]) + int'(levels[level_index][15:10]) <= sample)
        level_index++;
      if (level_index < level_last[channel] && int'(levels[level_index][37:16]) <= sample)
        base = int'(levels[level_index][9:0]);
      value = base + int'((state >> 8) % noise_span[channel]) - noise_span[channel] / 2;
      if (value < 0)
        value = 0;
      if (value > 1023)
        value = 1023;
      word = value[9:0];

      // Send the high half at the rising edge, the low half at the falling edge
      quarter = period / 4;
      adc_d[channel] = word[9:5];
      #(quarter) adc_clk[channel] = 1'b1;
      #(quarter) adc_d[channel] = word[4:0];
      #(quarter) adc_clk[channel] = 1'b0;
      #(quarter);
    end
  endtask

  initial begin
    for (int channel = 0; channel < 4; channel++)
      adc_d[channel] = 5'b0;
    wait (loaded);
    fork
      adc_channel(0);
      adc_channel(1);
      adc_channel(2);
      adc_channel(3);
    join_none
  end

  // SPI host, mode 0
  longint sclk_rise_ps = 0;
  longint cs_fall_ps = 0;

  task automatic spi_frame(input logic read, input logic [6:0] address, input logic [31:0] data,
                           input int bits, output logic [31:0] value);
    logic [47:0] frame;
    frame = {read, address, 8'h00, data};
    value = '0;
    spi_cs_n = 1'b0;
    cs_fall_ps = $time;
    spi_mosi = frame[47];
    #(SPI_HALF_PS);
    for (int bit_number = 1; bit_number <= 48; bit_number++) begin
      // Sample before the edge, so with zero hold
      if (bit_number >= 17)
        value = {value[30:0], spi_miso};
      spi_sclk = 1'b1;
      sclk_rise_ps = $time;
      #(SPI_HALF_PS);
      spi_sclk = 1'b0;
      if (bit_number == bits) begin
        spi_cs_n = 1'b1;
        break;
      end
      spi_mosi = frame[48 - bit_number - 1];
      #(SPI_HALF_PS);
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame(1'b1, address, 32'h0, 48, value);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, address, data, 48, unused);
  endtask

  // Check spi_miso moves only at a rising spi_sclk or a falling spi_cs_n
  always @(spi_miso) begin
    if (reset_seen && !spi_cs_n && $time != sclk_rise_ps && $time != cs_fall_ps)
      report_error($sformatf("spi_miso changed %0d ps after the last rising spi_sclk", $time - sclk_rise_ps));
  end

  // Run the schedule
  task automatic wait_until(input longint time_ns, input string what);
    if ($time > time_ns * 1000)
      stop_fail($sformatf("schedule overrun: %s due at %0d ns", what, time_ns));
    #(time_ns * 1000 - $time);
  endtask

  function automatic bit is_host_op(input logic [7:0] op);
    return op inside {OP_WRITE, OP_READ, OP_READ_NONZERO, OP_ABORT, OP_FIGURE_REDECODE, OP_FIGURE_DROPS,
                      OP_READ_PRINT, OP_END};
  endfunction

  task automatic figures(input bit drops);
    logic [31:0] value;
    longint total;
    if (!drops) begin
      spi_read(7'h29, value);
      $display("FIGURE redecode_cycles %0d", value[15:0]);
      if (value[15:0] == 0)
        report_error("REDECODE_MAX is 0 after overlapped replies");
    end else begin
      total = 0;
      for (int channel = 0; channel < 4; channel++) begin
        spi_read(7'h24 + 7'(channel), value);
        total += value[15:0];
      end
      $display("FIGURE dropped_samples %0d", total);
      spi_read(7'h28, value);
      $display("FIGURE slot_drops %0d", value[15:0]);
    end
  endtask

  task automatic finish_run();
    int missing;
    longint idle_since;

    // Let the output port drain
    idle_since = $time;
    while ($time - idle_since < 20000000) begin
      @(posedge clk);
      if (rec_valid !== 1'b0)
        idle_since = $time;
    end
    missing = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (!expected_used[index]) begin
        report_error($sformatf("missing record %0d: ch %0d word0 %016x word1 %016x word2 %016x",
                               index, expected[index][255:254], expected[index][255:192],
                               expected[index][191:128], expected[index][127:64]));
        missing++;
      end
    end
    $display("bench: %0d records received, %0d expected, %0d missing, %0d errors",
             received, expected_count, missing, error_count);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    else
      $display("BENCH PASS");
    $finish;
    forever #1000000;
  endtask

  initial begin : host
    logic [127:0] line;
    logic [31:0] value;
    logic [7:0] op;
    logic [7:0] arg;
    logic [31:0] data;
    logic [31:0] mask;
    longint time_ns;
    wait (loaded);
    for (int index = 0; index < stim_count; index++) begin
      line = stim[index];
      op = line[119:112];
      if (line[127:120] != 8'h04 || !is_host_op(op))
        continue;
      arg = line[111:104];
      time_ns = longint'(line[103:64]);
      data = line[63:32];
      mask = line[31:0];
      wait_until(time_ns, $sformatf("host op %0h", op));
      case (op)
        OP_WRITE: begin
          $display("[%0d ns] spi: write %02x = %08x", time_ns, arg, data);
          spi_write(arg[6:0], data);
          if (arg[6:0] == 7'h01)
            track_hold(data[1]);
        end
        OP_READ: begin
          spi_read(arg[6:0], value);
          if ((value & mask) != (data & mask))
            report_error($sformatf("register %02x read %08x, expected %08x under mask %08x",
                                   arg, value, data, mask));
          else
            $display("[%0d ns] spi: read %02x = %08x as expected", time_ns, arg, value);
        end
        OP_READ_NONZERO: begin
          spi_read(arg[6:0], value);
          if ((value & mask) == 0)
            report_error($sformatf("register %02x read %08x, expected nonzero under mask %08x",
                                   arg, value, mask));
          else
            $display("[%0d ns] spi: read %02x = %08x, nonzero as expected", time_ns, arg, value);
        end
        OP_READ_PRINT: begin
          spi_read(arg[6:0], value);
          $display("[%0d ns] spi: read %02x = %08x", time_ns, arg, value);
        end
        OP_ABORT: begin
          $display("[%0d ns] spi: frame to %02x cut after %0d bits", time_ns, arg[6:0], mask);
          spi_frame(arg[7], arg[6:0], data, int'(mask), value);
        end
        OP_FIGURE_REDECODE:
          figures(1'b0);
        OP_FIGURE_DROPS:
          figures(1'b1);
        OP_END:
          finish_run();
        default:
          stop_fail($sformatf("unknown host op %0h", op));
      endcase
    end
    stop_fail("schedule has no end");
  end

  initial begin : control
    logic [127:0] line;
    logic [7:0] op;
    longint time_ns;
    wait (loaded);
    for (int index = 0; index < stim_count; index++) begin
      line = stim[index];
      op = line[119:112];
      if (line[127:120] != 8'h04 || is_host_op(op))
        continue;
      time_ns = longint'(line[103:64]);
      wait_until(time_ns, $sformatf("control op %0h", op));
      case (op)
        OP_RESET_ASSERT: begin
          $display("[%0d ns] control: rst_n low", time_ns);
          rst_n = 1'b0;
          hold = 1'b1;
        end
        OP_RESET_RELEASE: begin
          $display("[%0d ns] control: rst_n high", time_ns);
          rst_n = 1'b1;
          reset_seen = 1'b1;
        end
        OP_PPS_HIGH: begin
          $display("[%0d ns] control: pps", time_ns);
          pps = 1'b1;
        end
        OP_PPS_LOW:
          pps = 1'b0;
        OP_IRQ: begin
          if (irq !== line[32])
            report_error($sformatf("irq is %b, expected %b", irq, line[32]));
          else
            $display("[%0d ns] control: irq %b as expected", time_ns, irq);
        end
        OP_QUIET_ON:
          quiet = 1'b1;
        OP_QUIET_OFF:
          quiet = 1'b0;
        default:
          stop_fail($sformatf("unknown control op %0h", op));
      endcase
    end
  end

  // Record receiver
  logic [7:0] record_bytes [32];
  int byte_count = 0;
  logic held_valid = 1'b0;
  logic [7:0] held_data = 8'h0;
  logic sampled_valid = 1'b0;
  logic [7:0] sampled_data = 8'h0;

  function automatic bit record_matches(input int index, input logic [255:0] words, input int length);
    logic [255:0] want;
    logic [255:0] mask;
    want = expected[index][255:0];
    if ((want[253] ? 32 : 24) != length)
      return 1'b0;
    mask = '1;
    if (!want[253])
      mask[63:0] = '0;
    if (expected[index][256])
      mask[239:192] = '0;
    return ((words ^ want) & mask) == '0;
  endfunction

  task automatic close_record();
    logic [255:0] words;
    bit found;
    int next_ordered;
    words = '0;
    for (int index = 0; index < 32; index++)
      if (index < byte_count)
        words[255 - 8 * index -: 8] = record_bytes[index];
    received++;
    if (byte_count != 24 && byte_count != 32) begin
      report_error($sformatf("record of %0d bytes", byte_count));
      return;
    end
    // Records marked in order must match the first one still waiting
    next_ordered = expected_count;
    for (int index = expected_count - 1; index >= 0; index--)
      if (expected[index][257] && !expected_used[index])
        next_ordered = index;
    found = 1'b0;
    for (int index = 0; index < expected_count && !found; index++) begin
      if (expected[index][257] && index != next_ordered)
        continue;
      if (!expected_used[index] && record_matches(index, words, byte_count)) begin
        expected_used[index] = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) begin
      for (int index = next_ordered + 1; index < expected_count; index++) begin
        if (expected[index][257] && !expected_used[index] && record_matches(index, words, byte_count)) begin
          report_error($sformatf("record %0d left ahead of record %0d", index, next_ordered));
          expected_used[index] = 1'b1;
          return;
        end
      end
    end
    if (found)
      $display("[%0t ns] record %0d: ch %0d %s, matched: word0 %016x word1 %016x word2 %016x word3 %016x",
               $time / 1000, received, words[255:254], words[253] ? "long" : "short",
               words[255:192], words[191:128], words[127:64], words[63:0]);
    else
      report_error($sformatf("unexpected record: word0 %016x word1 %016x word2 %016x word3 %016x",
                             words[255:192], words[191:128], words[127:64], words[63:0]));
  endtask

  // Follow the output hold. A set takes effect within 100 ns of the frame's end, and a record that
  // starts before then is sent whole.
  task automatic track_hold(input logic value);
    if (!value) begin
      hold = 1'b0;
      return;
    end
    fork
      begin
        #100000;
        hold = 1'b1;
        if (byte_count != 0 || sampled_valid === 1'b1)
          $display("[%0t ns] bench: output hold set with a record in flight", $time / 1000);
      end
    join_none
  endtask

  // Take the values held before the rising edge, as a receiver with no hold time would
  always @(negedge clk) begin
    if (rec_clk === 1'b0) begin
      sampled_valid = rec_valid;
      sampled_data = rec_data;
    end
  end

  always @(posedge rec_clk) begin
    if (reset_seen && rst_n && loaded) begin
      if (sampled_valid === 1'b1) begin
        if (byte_count == 0 && hold)
          report_error("a record started while the output hold was set");
        if (byte_count < 32)
          record_bytes[byte_count] = sampled_data;
        byte_count++;
      end else begin
        if (sampled_data !== 8'h00)
          report_error($sformatf("rec_data %02x while idle", sampled_data));
        if (byte_count != 0)
          close_record();
        byte_count = 0;
      end
    end else begin
      byte_count = 0;
    end
  end

  // Check rec_data and rec_valid hold still between rising rec_clk edges
  always @(posedge rec_clk) begin
    #1;
    held_valid = rec_valid;
    held_data = rec_data;
  end

  always @(negedge clk) begin
    if (reset_seen && rst_n && !quiet && (rec_valid !== held_valid || rec_data !== held_data))
      report_error("rec_data or rec_valid changed away from a rising rec_clk");
  end

  // Check outputs are known and the port is silent in reset
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if ($isunknown(rec_valid) || $isunknown(rec_data) || $isunknown(irq) || $isunknown(spi_miso))
        report_error("an output is unknown after reset");
      if (quiet && rec_valid !== 1'b0)
        report_error("rec_valid raised while the datapath is in reset");
    end
    if (!rst_n && reset_seen && rec_valid !== 1'b0)
      report_error("rec_valid raised during rst_n");
  end

endmodule
