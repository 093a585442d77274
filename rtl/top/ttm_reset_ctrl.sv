// ----------------------------------------------------------------
// ttm_reset_ctrl.sv  Chip and soft resets to every clock domain
// ----------------------------------------------------------------

module ttm_reset_ctrl (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [3:0] link_reset,
  input  logic [3:0] beam_reset,
  input  logic       out_reset,

  input  logic [3:0] fe_clk,
  input  logic       out_reset_ack,

  output logic       core_rst_n,
  output logic [3:0] beam_rst_n,
  output logic [3:0] fe_rst_n,
  output logic [3:0] link_core_rst_n,
  output logic       out_core_rst_n,
  output logic       out_reset_req,

  output logic [3:0] link_in_reset,
  output logic [3:0] beam_in_reset,
  output logic       out_in_reset
);

  logic [3:0] link_hold_n;
  logic [3:0] beam_hold_n;
  logic       out_hold_n;
  logic [3:0] link_arst_n;
  logic [3:0] beam_arst_n;
  logic       out_arst_n;
  logic [3:0] fe_rst_core;
  logic       out_ack_sync;
  logic       out_request;

  // ----------------------------------------------------------------
  // Core top
  // ----------------------------------------------------------------

  ttm_reset_sync u_core_sync (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // ----------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------

  // The chip reset sets every request at once through core_rst_n
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_hold_n <= 4'd0;
      beam_hold_n <= 4'd0;
    end else begin
      link_hold_n <= ~link_reset;
      beam_hold_n <= ~beam_reset;
    end
  end

  // The output path holds its request until the rec domain reports reset
  ttm_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_out_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (out_reset_ack),
    .q     (out_ack_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_request <= 1'b1;
      out_hold_n  <= 1'b0;
    end else begin
      out_request <= out_reset | (out_request & ~out_ack_sync);
      out_hold_n  <= ~(out_request | out_ack_sync);
    end
  end

  assign out_reset_req = out_request;

  // Scan flops drive the requests in test mode, so the chip pin takes over there
  assign link_arst_n = test_mode ? {4{rst_n}} : link_hold_n;
  assign beam_arst_n = test_mode ? {4{rst_n}} : beam_hold_n;
  assign out_arst_n  = test_mode ? rst_n : out_hold_n;

  // ----------------------------------------------------------------
  // Domain resets
  // ----------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : gen_link
    ttm_reset_sync u_fe_sync (
      .clk       (fe_clk[n]),
      .arst_n    (link_arst_n[n]),
      .test_mode (test_mode),
      .rst_n     (fe_rst_n[n])
    );

    ttm_reset_sync u_core_side_sync (
      .clk       (core_clk),
      .arst_n    (link_arst_n[n]),
      .test_mode (test_mode),
      .rst_n     (link_core_rst_n[n])
    );

    ttm_sync2 u_fe_status_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (fe_rst_n[n]),
      .q     (fe_rst_core[n])
    );
  end

  for (genvar n = 0; n < 4; n++) begin : gen_beam
    ttm_reset_sync u_beam_sync (
      .clk       (core_clk),
      .arst_n    (beam_arst_n[n]),
      .test_mode (test_mode),
      .rst_n     (beam_rst_n[n])
    );
  end

  ttm_reset_sync u_out_sync (
    .clk       (core_clk),
    .arst_n    (out_arst_n),
    .test_mode (test_mode),
    .rst_n     (out_core_rst_n)
  );

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_in_reset <= 4'hF;
      beam_in_reset <= 4'hF;
      out_in_reset  <= 1'b1;
    end else begin
      link_in_reset <= ~(link_hold_n & link_core_rst_n & fe_rst_core);
      beam_in_reset <= ~(beam_hold_n & beam_rst_n);
      out_in_reset  <= ~(out_hold_n & out_core_rst_n);
    end
  end

endmodule
