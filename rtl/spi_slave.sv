// SPI slave, mode 0

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic [5:0]  bit_count;
  logic [30:0] receive;
  logic [31:0] transmit;
  logic [7:0]  command;
  logic [31:0] write_hold;
  logic        write_toggle;
  logic        read_toggle;
  logic [31:0] read_hold;
  logic        frame_rst_n;

  // Reset the frame logic while spi_cs_n is high or rst_n is low. rst_n is
  // taken from the pad, since no synchronizer can run on spi_sclk, and its
  // release can change only bit_count[0] and receive[0].
  assign frame_rst_n = rst_n_async & !spi_cs_n;

  // Count and shift bits while the frame is open
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      receive <= 31'd0;
    end else begin
      receive <= {receive[29:0], spi_mosi};
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // Drive read data from the 16th rising edge
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      transmit <= 32'd0;
    end else if (bit_count == 6'd15 && command[7]) begin
      transmit <= read_hold;
    end else begin
      transmit <= {transmit[30:0], 1'b0};
    end
  end

  assign spi_miso = transmit[31];

  // Hold the command and the written data across the end of the frame
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 8'd0;
      read_toggle <= 1'b0;
      write_hold <= 32'd0;
      write_toggle <= 1'b0;
    end else begin
      if (bit_count == 6'd7) begin
        command <= {receive[6:0], spi_mosi};
        read_toggle <= read_toggle ^ receive[6];
      end
      if (bit_count == 6'd47 && !command[7]) begin
        write_hold <= {receive[30:0], spi_mosi};
        write_toggle <= !write_toggle;
      end
    end
  end

  logic write_toggle_sync;
  logic read_toggle_sync;
  logic write_toggle_seen;
  logic read_toggle_seen;

  // Pass both toggles to the core clock
  synchronizer #(.WIDTH(2)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({write_toggle, read_toggle}),
    .q     ({write_toggle_sync, read_toggle_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen <= read_toggle_sync;
    end
  end

  // Present one access to the registers per toggle
  assign reg_write = write_toggle_sync != write_toggle_seen;
  assign reg_read = read_toggle_sync != read_toggle_seen;
  assign reg_address = command[6:0];
  assign reg_wdata = write_hold;

  logic read_returned;

  // Capture the read data one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      read_hold <= 32'd0;
    end else begin
      read_returned <= reg_read;
      if (read_returned) begin
        read_hold <= reg_rdata;
      end
    end
  end

endmodule
