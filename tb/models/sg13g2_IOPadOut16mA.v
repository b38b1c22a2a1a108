// Simulation model of kit cell sg13g2_IOPadOut16mA

module sg13g2_IOPadOut16mA (
  output wire pad,
  input wire c2p
);

  assign pad = c2p;

endmodule
