// Simulation model of kit cell sg13g2_IOPadVss

module sg13g2_IOPadVss ();

endmodule
