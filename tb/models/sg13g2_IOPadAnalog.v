// Simulation model of kit cell sg13g2_IOPadAnalog

module sg13g2_IOPadAnalog (
  inout wire pad,
  inout wire padres
);

endmodule
