// ----------------------------------------------------------------
// ttm_pad_out.sv  Output pad, 16 mA
// ----------------------------------------------------------------

module ttm_pad_out (
  input  logic c2p,
  output wire  pad
);

  // Pad supplies are joined by the layout's global connections, and the
  // cell's timing view has no supply pins, so none are named here
  (* keep *)
  sg13g2_IOPadOut16mA u_pad (
    .pad   (pad),
    .c2p   (c2p)
  );

endmodule
