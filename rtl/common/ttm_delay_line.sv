// ----------------------------------------------------------------
// ttm_delay_line.sv  Chain of kit delay cells
// ----------------------------------------------------------------

module ttm_delay_line #(
  parameter int COUNT      = 1,
  parameter int DELAY_CELL = 3
) (
  input  logic data_in,
  output logic data_out
);

  // The chain is its function, so synthesis keeps every cell and tap
  (* dont_touch = "true" *)
  logic [COUNT:0] tap;

  assign tap[0] = data_in;

  // DELAY_CELL 1 and 2 pick sg13g2_dlygate4sd1_1 and sd2_1, any other value sd3_1
  for (genvar i = 0; i < COUNT; i++) begin : gen_stage
    if (DELAY_CELL == 1) begin : gen_sd1
      (* dont_touch = "true" *)
      sg13g2_dlygate4sd1_1 u_delay (
        .A (tap[i]),
        .X (tap[i+1])
      );
    end else if (DELAY_CELL == 2) begin : gen_sd2
      (* dont_touch = "true" *)
      sg13g2_dlygate4sd2_1 u_delay (
        .A (tap[i]),
        .X (tap[i+1])
      );
    end else begin : gen_sd3
      (* dont_touch = "true" *)
      sg13g2_dlygate4sd3_1 u_delay (
        .A (tap[i]),
        .X (tap[i+1])
      );
    end
  end

  assign data_out = tap[COUNT];

endmodule
