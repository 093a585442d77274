// ----------------------------------------------------------------
// ttm_pad_iovss.sv  Pad ring ground pad, IOVSS
// ----------------------------------------------------------------

module ttm_pad_iovss;

  // No signal reaches this cell, so it is kept by attribute
  (* keep *)
  sg13g2_IOPadIOVss u_pad ();

endmodule
