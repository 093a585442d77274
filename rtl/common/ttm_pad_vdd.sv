// ----------------------------------------------------------------
// ttm_pad_vdd.sv  Core supply pad, VDD
// ----------------------------------------------------------------

module ttm_pad_vdd;

  // No signal reaches this cell, so it is kept by attribute
  (* keep *)
  sg13g2_IOPadVdd u_pad ();

endmodule
