// ----------------------------------------------------------------
// ttm_pad_iovdd.sv  Pad ring supply pad, IOVDD
// ----------------------------------------------------------------

module ttm_pad_iovdd;

  // No signal reaches this cell, so it is kept by attribute
  (* keep *)
  sg13g2_IOPadIOVdd u_pad ();

endmodule
