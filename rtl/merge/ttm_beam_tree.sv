// ----------------------------------------------------------------
// ttm_beam_tree.sv  Beam merge tree and partition port
// ----------------------------------------------------------------

module ttm_beam_tree (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [1:0]   beam_id,
  input  logic [31:0]  shot,
  input  logic         epoch_tick,
  input  logic [3:0]   fifo_empty,
  output logic [3:0]   fifo_read,
  input  logic [3:0]   fifo_read_valid,
  input  logic [127:0] fifo_read_key,
  input  logic [7:0]   fifo_read_tag,
  input  logic [31:0]  bound_key,
  input  logic         bound_none,
  output logic [63:0]  rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         tree_empty,
  output logic         stale_release,
  output logic [2:0]   discard_count
);

  function automatic logic is_stale(input logic [7:0] shot_byte, input logic [7:0] key_byte);
    logic [7:0] age;
    age      = shot_byte - key_byte;
    is_stale = !age[7] && (age[6:0] > 7'd64);
  endfunction

  // Shot bits [31:8] of a key that is at most 255 shots behind
  function automatic logic [23:0] key_shot(input logic [31:0] now, input logic [7:0] key_byte);
    key_shot = (key_byte > now[7:0]) ? now[31:8] - 24'd1 : now[31:8];
  endfunction

  // ----------------------------------------------------------------
  // Beam bound
  // ----------------------------------------------------------------

  logic [31:0] beam_bound_key;
  logic        beam_bound_none;
  logic        beam_bound_stale;
  logic [7:0]  floor_byte;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_bound_key   <= 32'd0;
      beam_bound_none  <= 1'b1;
      beam_bound_stale <= 1'b0;
      floor_byte       <= 8'd0;
    end else begin
      beam_bound_key   <= bound_key;
      beam_bound_none  <= bound_none;
      beam_bound_stale <= is_stale(shot[7:0], bound_key[31:24]);
      floor_byte       <= shot[7:0] - 8'd127;
    end
  end

  // ----------------------------------------------------------------
  // Prefetch buffers
  // ----------------------------------------------------------------

  logic [3:0]  channel_record;
  logic [3:0]  channel_none;
  logic [31:0] channel_key   [4];
  logic [3:0]  channel_stale;
  logic [3:0]  channel_discard;
  logic [1:0]  channel_tag   [4];
  logic [3:0]  channel_pop;
  logic [3:0]  arrival_discard;
  logic [3:0]  channel_busy;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    ttm_prefetch u_prefetch (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .shot            (shot[7:0]),
      .floor_byte      (floor_byte),
      .epoch_tick      (epoch_tick),
      .fifo_empty      (fifo_empty[c]),
      .fifo_read       (fifo_read[c]),
      .read_valid      (fifo_read_valid[c]),
      .read_key        (fifo_read_key[32*c +: 32]),
      .read_tag        (fifo_read_tag[2*c +: 2]),
      .bound_key       (beam_bound_key),
      .bound_none      (beam_bound_none),
      .bound_stale     (beam_bound_stale),
      .head_record     (channel_record[c]),
      .head_none       (channel_none[c]),
      .head_key        (channel_key[c]),
      .head_stale      (channel_stale[c]),
      .head_discard    (channel_discard[c]),
      .head_tag        (channel_tag[c]),
      .pop             (channel_pop[c]),
      .arrival_discard (arrival_discard[c]),
      .busy            (channel_busy[c])
    );
  end

  // ----------------------------------------------------------------
  // Nodes
  // ----------------------------------------------------------------

  logic [1:0]  leaf_record;
  logic [1:0]  leaf_none;
  logic [31:0] leaf_key     [2];
  logic [1:0]  leaf_stale;
  logic [1:0]  leaf_discard;
  logic [1:0]  leaf_tag     [2];
  logic [1:0]  leaf_channel [2];
  logic [1:0]  leaf_pop;
  logic [1:0]  leaf_dropped;

  for (genvar n = 0; n < 2; n++) begin : g_leaf
    ttm_merge_node #(
      .PAYLOAD   (2),
      .FULL_SHOT (1'b0)
    ) u_node (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .shot        (shot),
      .epoch_tick  (epoch_tick),
      .a_record    (channel_record[2*n]),
      .a_none      (channel_none[2*n]),
      .a_key       (channel_key[2*n]),
      .a_stale     (channel_stale[2*n]),
      .a_discard   (channel_discard[2*n]),
      .a_tag       (channel_tag[2*n]),
      .a_payload   (2'(2*n)),
      .a_pop       (channel_pop[2*n]),
      .b_record    (channel_record[2*n+1]),
      .b_none      (channel_none[2*n+1]),
      .b_key       (channel_key[2*n+1]),
      .b_stale     (channel_stale[2*n+1]),
      .b_discard   (channel_discard[2*n+1]),
      .b_tag       (channel_tag[2*n+1]),
      .b_payload   (2'(2*n+1)),
      .b_pop       (channel_pop[2*n+1]),
      .out_record  (leaf_record[n]),
      .out_none    (leaf_none[n]),
      .out_key     (leaf_key[n]),
      .out_stale   (leaf_stale[n]),
      .out_discard (leaf_discard[n]),
      .out_tag     (leaf_tag[n]),
      .out_payload (leaf_channel[n]),
      .out_pop     (leaf_pop[n]),
      .discard     (leaf_dropped[n])
    );
  end

  logic        root_record;
  logic        root_none;
  logic [31:0] root_key;
  logic        root_stale;
  logic        root_discard;
  logic [1:0]  root_channel;
  logic        root_pop;
  logic        root_dropped;

  ttm_merge_node #(
    .PAYLOAD   (2),
    .FULL_SHOT (1'b0)
  ) u_root (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .shot        (shot),
    .epoch_tick  (epoch_tick),
    .a_record    (leaf_record[0]),
    .a_none      (leaf_none[0]),
    .a_key       (leaf_key[0]),
    .a_stale     (leaf_stale[0]),
    .a_discard   (leaf_discard[0]),
    .a_tag       (leaf_tag[0]),
    .a_payload   (leaf_channel[0]),
    .a_pop       (leaf_pop[0]),
    .b_record    (leaf_record[1]),
    .b_none      (leaf_none[1]),
    .b_key       (leaf_key[1]),
    .b_stale     (leaf_stale[1]),
    .b_discard   (leaf_discard[1]),
    .b_tag       (leaf_tag[1]),
    .b_payload   (leaf_channel[1]),
    .b_pop       (leaf_pop[1]),
    .out_record  (root_record),
    .out_none    (root_none),
    .out_key     (root_key),
    .out_stale   (root_stale),
    .out_discard (root_discard),
    .out_tag     (),
    .out_payload (root_channel),
    .out_pop     (root_pop),
    .discard     (root_dropped)
  );

  // ----------------------------------------------------------------
  // Partition port
  // ----------------------------------------------------------------

  logic ready_q;
  logic send;
  logic port_drop;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rec_ready;
    end
  end

  // A root record held across two epoch changes is dropped here, since
  // its shot could no longer be rebuilt from in_shot at the top.
  assign root_pop  = ready_q && root_record;
  assign send      = root_pop && !root_discard;
  assign port_drop = root_pop && root_discard;

  // bound shown at the port, held while the root head is a dropped record
  logic [31:0] port_bound_key;
  logic        port_bound_none;
  logic [31:0] shown_key;
  logic        shown_none;

  assign shown_key  = (root_record && root_discard) ? port_bound_key : root_key;
  assign shown_none = (root_record && root_discard) ? port_bound_none : root_none;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bound_key  <= 32'd0;
      port_bound_none <= 1'b1;
    end else begin
      port_bound_key  <= shown_key;
      port_bound_none <= shown_none;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data  <= 64'h0000_0001_0000_0000;
    end else begin
      rec_valid <= send;
      if (send) begin
        rec_data <= {2'b00, beam_id, root_channel, 2'b00, key_shot(shot, root_key[31:24]), root_key};
      end else if (shown_none) begin
        rec_data <= 64'h0000_0001_0000_0000;
      end else begin
        rec_data <= {7'd0, key_shot(shot, shown_key[31:24]), 1'b0, shown_key};
      end
    end
  end

  // ----------------------------------------------------------------
  // Counts and status
  // ----------------------------------------------------------------

  // Up to eight records can be dropped in one cycle, so the excess over
  // seven is carried into the next cycles.
  logic [3:0] dropped;
  logic [3:0] dropped_total;
  logic [2:0] dropped_carry;

  assign dropped = 4'(arrival_discard[0]) + 4'(arrival_discard[1]) + 4'(arrival_discard[2])
                 + 4'(arrival_discard[3]) + 4'(leaf_dropped[0]) + 4'(leaf_dropped[1])
                 + 4'(root_dropped) + 4'(port_drop);
  assign dropped_total = dropped + {1'b0, dropped_carry};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 3'd0;
      dropped_carry <= 3'd0;
      stale_release <= 1'b0;
    end else begin
      if (dropped_total > 4'd7) begin
        discard_count <= 3'd7;
        dropped_carry <= 3'(dropped_total - 4'd7);
      end else begin
        discard_count <= dropped_total[2:0];
        dropped_carry <= 3'd0;
      end
      stale_release <= send && root_stale;
    end
  end

  assign tree_empty = !(|channel_busy) && !(|leaf_record) && !root_record && !rec_valid;

  carry_overflow: assert property (@(posedge core_clk) disable iff (!rst_n) dropped_total <= 4'd14);

endmodule
