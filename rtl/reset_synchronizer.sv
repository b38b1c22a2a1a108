// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2;

endmodule
