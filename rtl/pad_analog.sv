// Analog pad

module pad_analog (
  inout wire pad,
  inout wire padres
);

  sg13g2_IOPadAnalog u_cell (
    .pad    (pad),
    .padres (padres)
  );

endmodule
