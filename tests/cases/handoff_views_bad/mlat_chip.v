module mlat_chip ();
endmodule
