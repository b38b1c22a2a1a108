// Simulation model of kit cell sg13g2_IOPadVdd

module sg13g2_IOPadVdd ();

endmodule
