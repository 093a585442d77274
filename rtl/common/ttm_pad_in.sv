// ----------------------------------------------------------------
// ttm_pad_in.sv  Input pad
// ----------------------------------------------------------------

module ttm_pad_in (
  input  wire  pad,
  output logic p2c
);

  // Pad supplies are joined by the layout's global connections
  sg13g2_IOPadIn u_pad (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .p2c   (p2c)
  );

endmodule
