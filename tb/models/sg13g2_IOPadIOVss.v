// Simulation model of kit cell sg13g2_IOPadIOVss

module sg13g2_IOPadIOVss ();

endmodule
