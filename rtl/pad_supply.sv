// Supply pad

module pad_supply #(
  parameter string KIND = "VDD"
) ();

  // Select the kit cell by rail
  if (KIND == "VDD") begin : g_vdd
    (* keep *)
    sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_vss
    (* keep *)
    sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();
  end

endmodule
