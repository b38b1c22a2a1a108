// MLAT chip with pad ring

module mlat_chip (
  input  wire       adc0_clk,
  input  wire [4:0] adc0_d,
  input  wire       adc1_clk,
  input  wire [4:0] adc1_d,
  input  wire       adc2_clk,
  input  wire [4:0] adc2_d,
  input  wire       adc3_clk,
  input  wire [4:0] adc3_d,
  output wire       rec_clk,
  output wire [7:0] rec_data,
  output wire       rec_valid,
  input  wire       pps,
  inout  wire [3:0] mon,
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  logic       core_adc0_clk;
  logic [4:0] core_adc0_d;
  logic       core_adc1_clk;
  logic [4:0] core_adc1_d;
  logic       core_adc2_clk;
  logic [4:0] core_adc2_d;
  logic       core_adc3_clk;
  logic [4:0] core_adc3_d;
  logic       core_rec_clk;
  logic [7:0] core_rec_data;
  logic       core_rec_valid;
  logic       core_pps;
  logic       core_clk;
  logic       core_rst_n;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_irq;
  logic       core_test_mode;
  logic       core_scan_en;
  logic [7:0] core_scan_in;
  logic [7:0] core_scan_out;

  // West, ADC channels 0 and 1
  pad_input u_pad_adc0_clk (.pad(adc0_clk), .p2c(core_adc0_clk));
  pad_input u_pad_adc0_d0 (.pad(adc0_d[0]), .p2c(core_adc0_d[0]));
  pad_input u_pad_adc0_d1 (.pad(adc0_d[1]), .p2c(core_adc0_d[1]));
  pad_input u_pad_adc0_d2 (.pad(adc0_d[2]), .p2c(core_adc0_d[2]));
  pad_input u_pad_adc0_d3 (.pad(adc0_d[3]), .p2c(core_adc0_d[3]));
  pad_input u_pad_adc0_d4 (.pad(adc0_d[4]), .p2c(core_adc0_d[4]));
  pad_input u_pad_adc1_clk (.pad(adc1_clk), .p2c(core_adc1_clk));
  pad_input u_pad_adc1_d0 (.pad(adc1_d[0]), .p2c(core_adc1_d[0]));
  pad_input u_pad_adc1_d1 (.pad(adc1_d[1]), .p2c(core_adc1_d[1]));
  pad_input u_pad_adc1_d2 (.pad(adc1_d[2]), .p2c(core_adc1_d[2]));
  pad_input u_pad_adc1_d3 (.pad(adc1_d[3]), .p2c(core_adc1_d[3]));
  pad_input u_pad_adc1_d4 (.pad(adc1_d[4]), .p2c(core_adc1_d[4]));

  // South, ADC channels 2 and 3
  pad_input u_pad_adc2_clk (.pad(adc2_clk), .p2c(core_adc2_clk));
  pad_input u_pad_adc2_d0 (.pad(adc2_d[0]), .p2c(core_adc2_d[0]));
  pad_input u_pad_adc2_d1 (.pad(adc2_d[1]), .p2c(core_adc2_d[1]));
  pad_input u_pad_adc2_d2 (.pad(adc2_d[2]), .p2c(core_adc2_d[2]));
  pad_input u_pad_adc2_d3 (.pad(adc2_d[3]), .p2c(core_adc2_d[3]));
  pad_input u_pad_adc2_d4 (.pad(adc2_d[4]), .p2c(core_adc2_d[4]));
  pad_input u_pad_adc3_clk (.pad(adc3_clk), .p2c(core_adc3_clk));
  pad_input u_pad_adc3_d0 (.pad(adc3_d[0]), .p2c(core_adc3_d[0]));
  pad_input u_pad_adc3_d1 (.pad(adc3_d[1]), .p2c(core_adc3_d[1]));
  pad_input u_pad_adc3_d2 (.pad(adc3_d[2]), .p2c(core_adc3_d[2]));
  pad_input u_pad_adc3_d3 (.pad(adc3_d[3]), .p2c(core_adc3_d[3]));
  pad_input u_pad_adc3_d4 (.pad(adc3_d[4]), .p2c(core_adc3_d[4]));

  // East, record port, PPS and reserved monitor
  pad_output u_pad_rec_clk (.pad(rec_clk), .c2p(core_rec_clk));
  pad_output u_pad_rec_data0 (.pad(rec_data[0]), .c2p(core_rec_data[0]));
  pad_output u_pad_rec_data1 (.pad(rec_data[1]), .c2p(core_rec_data[1]));
  pad_output u_pad_rec_data2 (.pad(rec_data[2]), .c2p(core_rec_data[2]));
  pad_output u_pad_rec_data3 (.pad(rec_data[3]), .c2p(core_rec_data[3]));
  pad_output u_pad_rec_data4 (.pad(rec_data[4]), .c2p(core_rec_data[4]));
  pad_output u_pad_rec_data5 (.pad(rec_data[5]), .c2p(core_rec_data[5]));
  pad_output u_pad_rec_data6 (.pad(rec_data[6]), .c2p(core_rec_data[6]));
  pad_output u_pad_rec_data7 (.pad(rec_data[7]), .c2p(core_rec_data[7]));
  pad_output u_pad_rec_valid (.pad(rec_valid), .c2p(core_rec_valid));
  pad_input u_pad_pps (.pad(pps), .p2c(core_pps));
  pad_analog u_pad_mon0 (.pad(mon[0]), .padres());
  pad_analog u_pad_mon1 (.pad(mon[1]), .padres());
  pad_analog u_pad_mon2 (.pad(mon[2]), .padres());
  pad_analog u_pad_mon3 (.pad(mon[3]), .padres());

  // North, clock, reset, host and test
  pad_input u_pad_clk (.pad(clk), .p2c(core_clk));
  pad_input u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  pad_input u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  pad_input u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  pad_input u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  pad_output u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  pad_output u_pad_irq (.pad(irq), .c2p(core_irq));
  pad_input u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  pad_input u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  pad_input u_pad_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  pad_input u_pad_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  pad_input u_pad_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  pad_input u_pad_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  pad_input u_pad_scan_in4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  pad_input u_pad_scan_in5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
  pad_input u_pad_scan_in6 (.pad(scan_in[6]), .p2c(core_scan_in[6]));
  pad_input u_pad_scan_in7 (.pad(scan_in[7]), .p2c(core_scan_in[7]));
  pad_output u_pad_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  pad_output u_pad_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  pad_output u_pad_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  pad_output u_pad_scan_out3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  pad_output u_pad_scan_out4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  pad_output u_pad_scan_out5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  pad_output u_pad_scan_out6 (.pad(scan_out[6]), .c2p(core_scan_out[6]));
  pad_output u_pad_scan_out7 (.pad(scan_out[7]), .c2p(core_scan_out[7]));

  // Supply pads
  (* keep *) pad_supply #(.KIND("VDD")) u_pad_vdd_w0 ();
  (* keep *) pad_supply #(.KIND("VDD")) u_pad_vdd_w1 ();
  (* keep *) pad_supply #(.KIND("VDD")) u_pad_vdd_s0 ();
  (* keep *) pad_supply #(.KIND("VDD")) u_pad_vdd_s1 ();
  (* keep *) pad_supply #(.KIND("VDD")) u_pad_vdd_e0 ();
  (* keep *) pad_supply #(.KIND("VDD")) u_pad_vdd_e1 ();
  (* keep *) pad_supply #(.KIND("VSS")) u_pad_vss_w0 ();
  (* keep *) pad_supply #(.KIND("VSS")) u_pad_vss_w1 ();
  (* keep *) pad_supply #(.KIND("VSS")) u_pad_vss_s0 ();
  (* keep *) pad_supply #(.KIND("VSS")) u_pad_vss_s1 ();
  (* keep *) pad_supply #(.KIND("VSS")) u_pad_vss_e0 ();
  (* keep *) pad_supply #(.KIND("VSS")) u_pad_vss_e1 ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_n0 ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_w0 ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_w1 ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_s0 ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_s1 ();
  (* keep *) pad_supply #(.KIND("IOVDD")) u_pad_iovdd_e0 ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_n0 ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_w0 ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_w1 ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_s0 ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_e0 ();
  (* keep *) pad_supply #(.KIND("IOVSS")) u_pad_iovss_e1 ();

  // Core
  mlat_core u_core (
    .adc0_clk  (core_adc0_clk),
    .adc0_d    (core_adc0_d),
    .adc1_clk  (core_adc1_clk),
    .adc1_d    (core_adc1_d),
    .adc2_clk  (core_adc2_clk),
    .adc2_d    (core_adc2_d),
    .adc3_clk  (core_adc3_clk),
    .adc3_d    (core_adc3_d),
    .rec_clk   (core_rec_clk),
    .rec_data  (core_rec_data),
    .rec_valid (core_rec_valid),
    .pps       (core_pps),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out)
  );

endmodule
