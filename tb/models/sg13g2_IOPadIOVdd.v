// Simulation model of kit cell sg13g2_IOPadIOVdd

module sg13g2_IOPadIOVdd ();

endmodule
