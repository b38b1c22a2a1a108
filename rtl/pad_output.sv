// Output pad, 16 mA

module pad_output (
  output wire  pad,
  input  logic c2p
);

  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
