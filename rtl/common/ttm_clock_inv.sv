// ----------------------------------------------------------------
// ttm_clock_inv.sv  Clock inverter on a fixed kit cell
// ----------------------------------------------------------------

module ttm_clock_inv (
  input  logic clk,
  output logic clk_n
);

  (* dont_touch = "true" *)
  sg13g2_inv_4 u_clock_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
