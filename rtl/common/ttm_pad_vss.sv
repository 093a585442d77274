// ----------------------------------------------------------------
// ttm_pad_vss.sv  Core ground pad, VSS
// ----------------------------------------------------------------

module ttm_pad_vss;

  // No signal reaches this cell, so it is kept by attribute
  (* keep *)
  sg13g2_IOPadVss u_pad ();

endmodule
