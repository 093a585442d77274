// ----------------------------------------------------------------
// ttm_pad_in.sv  Input pad
// ----------------------------------------------------------------

module ttm_pad_in (
  input  wire  pad,
  output logic p2c
);

  // Pad supplies are joined by the layout's global connections, and the
  // cell's timing view has no supply pins, so none are named here
  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad   (pad),
    .p2c   (p2c)
  );

endmodule
