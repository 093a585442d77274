// ----------------------------------------------------------------
// ttm_top_merge.sv  Top merge of the four beams
// ----------------------------------------------------------------

module ttm_top_merge (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [31:0]  shot,
  input  logic [3:0]   beam_mask,
  input  logic [3:0]   beam_in_reset,
  input  logic [255:0] beam_rec_data,
  input  logic [3:0]   beam_rec_valid,
  output logic [3:0]   beam_rec_ready,
  output logic [63:0]  out_record,
  output logic         out_write,
  input  logic         out_full,
  output logic         stale_release,
  output logic         discard_event
);

  // ----------------------------------------------------------------
  // Beam reset
  // ----------------------------------------------------------------

  // A port is ignored during its beam's reset and two cycles after it.
  logic [3:0] reset_1;
  logic [3:0] reset_2;
  logic [3:0] ignore;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_1 <= 4'hF;
      reset_2 <= 4'hF;
    end else begin
      reset_1 <= beam_in_reset;
      reset_2 <= reset_1;
    end
  end

  assign ignore = beam_in_reset | reset_1 | reset_2;

  // ----------------------------------------------------------------
  // Port buffers
  // ----------------------------------------------------------------

  logic [3:0]  port_record;
  logic [3:0]  port_none;
  logic [31:0] port_key     [4];
  logic [3:0]  port_stale;
  logic [3:0]  port_discard;
  logic [27:0] port_payload [4];
  logic [3:0]  port_pop;

  for (genvar b = 0; b < 4; b++) begin : g_port
    ttm_port_buffer u_port (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .shot         (shot),
      .ignore       (ignore[b]),
      .masked       (!beam_mask[b]),
      .rec_data     (beam_rec_data[64*b +: 64]),
      .rec_valid    (beam_rec_valid[b]),
      .rec_ready    (beam_rec_ready[b]),
      .head_record  (port_record[b]),
      .head_none    (port_none[b]),
      .head_key     (port_key[b]),
      .head_stale   (port_stale[b]),
      .head_discard (port_discard[b]),
      .head_payload (port_payload[b]),
      .pop          (port_pop[b])
    );
  end

  // ----------------------------------------------------------------
  // Nodes
  // ----------------------------------------------------------------

  logic [1:0]  pair_record;
  logic [1:0]  pair_none;
  logic [31:0] pair_key     [2];
  logic [1:0]  pair_stale;
  logic [1:0]  pair_discard;
  logic [27:0] pair_payload [2];
  logic [1:0]  pair_pop;
  logic [1:0]  pair_dropped;

  for (genvar n = 0; n < 2; n++) begin : g_pair
    ttm_merge_node #(
      .PAYLOAD   (28),
      .FULL_SHOT (1'b1)
    ) u_node (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .shot        (shot),
      .epoch_tick  (1'b0),
      .a_record    (port_record[2*n]),
      .a_none      (port_none[2*n]),
      .a_key       (port_key[2*n]),
      .a_stale     (port_stale[2*n]),
      .a_discard   (port_discard[2*n]),
      .a_tag       (2'd0),
      .a_payload   (port_payload[2*n]),
      .a_pop       (port_pop[2*n]),
      .b_record    (port_record[2*n+1]),
      .b_none      (port_none[2*n+1]),
      .b_key       (port_key[2*n+1]),
      .b_stale     (port_stale[2*n+1]),
      .b_discard   (port_discard[2*n+1]),
      .b_tag       (2'd0),
      .b_payload   (port_payload[2*n+1]),
      .b_pop       (port_pop[2*n+1]),
      .out_record  (pair_record[n]),
      .out_none    (pair_none[n]),
      .out_key     (pair_key[n]),
      .out_stale   (pair_stale[n]),
      .out_discard (pair_discard[n]),
      .out_tag     (),
      .out_payload (pair_payload[n]),
      .out_pop     (pair_pop[n]),
      .discard     (pair_dropped[n])
    );
  end

  logic        root_record;
  logic        root_stale;
  logic [31:0] root_key;
  logic [27:0] root_payload;
  logic        root_dropped;

  ttm_merge_node #(
    .PAYLOAD   (28),
    .FULL_SHOT (1'b1)
  ) u_root (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .shot        (shot),
    .epoch_tick  (1'b0),
    .a_record    (pair_record[0]),
    .a_none      (pair_none[0]),
    .a_key       (pair_key[0]),
    .a_stale     (pair_stale[0]),
    .a_discard   (pair_discard[0]),
    .a_tag       (2'd0),
    .a_payload   (pair_payload[0]),
    .a_pop       (pair_pop[0]),
    .b_record    (pair_record[1]),
    .b_none      (pair_none[1]),
    .b_key       (pair_key[1]),
    .b_stale     (pair_stale[1]),
    .b_discard   (pair_discard[1]),
    .b_tag       (2'd0),
    .b_payload   (pair_payload[1]),
    .b_pop       (pair_pop[1]),
    .out_record  (root_record),
    .out_none    (),
    .out_key     (root_key),
    .out_stale   (root_stale),
    .out_discard (),
    .out_tag     (),
    .out_payload (root_payload),
    .out_pop     (out_write),
    .discard     (root_dropped)
  );

  // ----------------------------------------------------------------
  // Output FIFO
  // ----------------------------------------------------------------

  assign out_write  = root_record && !out_full;
  assign out_record = {2'b00, root_payload[27:24], 2'b00, root_payload[23:0], root_key};

  // ----------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------

  // Up to three records are dropped in one cycle; the event line gives
  // one per cycle from a count of those not yet reported.
  logic [7:0] dropped_pending;
  logic [7:0] dropped_total;

  assign dropped_total = dropped_pending + 8'(pair_dropped[0]) + 8'(pair_dropped[1]) + 8'(root_dropped);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_pending <= 8'd0;
      discard_event   <= 1'b0;
      stale_release   <= 1'b0;
    end else begin
      discard_event   <= dropped_total != 8'd0;
      dropped_pending <= (dropped_total != 8'd0) ? dropped_total - 8'd1 : 8'd0;
      stale_release   <= out_write && root_stale;
    end
  end

  pending_overflow: assert property (@(posedge core_clk) disable iff (!rst_n) dropped_pending < 8'd252);

endmodule
