// ----------------------------------------------------------------
// ttm_lane_even.sv  Evens out rise and fall after an input pad
// ----------------------------------------------------------------

module ttm_lane_even (
  input  logic pad_data,
  output logic even_data
);

  // Synthesis would see the delay cell as a buffer and join the AND's
  // inputs, so both cells and the net between them are kept.
  (* dont_touch = "true" *)
  logic held;

  // The input pad passes a rise about 0.55 ns ahead of a fall at the slow
  // corner (0.25 ns fast). A rise waits here for the delayed copy, a fall
  // leaves through the AND at once. With the pad's slews one sd3 cell and
  // the AND hold a rise back by 0.55 ns slow and 0.24 ns fast.
  (* dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 u_even_delay (
    .A (pad_data),
    .X (held)
  );

  (* dont_touch = "true" *)
  sg13g2_and2_1 u_even_and (
    .A (pad_data),
    .B (held),
    .X (even_data)
  );

endmodule
