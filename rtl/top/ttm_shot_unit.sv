// ----------------------------------------------------------------
// ttm_shot_unit.sv  Shot groups across links, words to beams
// ----------------------------------------------------------------

module ttm_shot_unit (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [127:0] link_word,
  input  logic [3:0]   link_valid,
  output logic [3:0]   link_pop,
  input  logic [3:0]   link_in_reset,

  input  logic [3:0]   link_enable,
  input  logic [15:0]  shot_window,

  output logic [127:0] beam_word,
  output logic [3:0]   beam_valid,
  output logic [31:0]  shot,
  output logic [3:0]   missed_group_event
);

  logic [3:0]  active;
  logic [3:0]  active_q;
  logic [3:0]  start;
  logic [3:0]  resync_pending;
  logic [3:0]  blocked;
  logic [3:0]  is_marker;
  logic [3:0]  ready;
  logic [3:0]  candidate;
  logic [3:0]  grant;
  logic [3:0]  forward;
  logic [3:0]  discard;
  logic [3:0]  missed;

  logic        group_open;
  logic [3:0]  joined;
  logic [15:0] window_count;
  logic        window_expired;
  logic        marker_taken;
  logic        join_group;
  logic        open_group;
  logic        close;

  logic         open_q;
  logic [3:0]   valid_q;
  logic [127:0] word_q;

  // ----------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------

  // A link that becomes active owes its beam a resync ahead of its first word
  assign active  = link_enable & ~link_in_reset;
  assign start   = active & ~active_q;
  assign blocked = resync_pending | start;

  for (genvar n = 0; n < 4; n++) begin : gen_decode
    assign is_marker[n] = (link_word[32*n+30 +: 2] == 2'b01);
  end

  // ----------------------------------------------------------------
  // Pops
  // ----------------------------------------------------------------

  // One marker per cycle joins the group logic, lowest link first
  assign ready     = link_valid & active & ~blocked;
  assign candidate = ready & is_marker;
  assign grant     = candidate & ~(candidate - 4'd1);
  assign forward   = ready & (~is_marker | grant);
  assign discard   = link_valid & ~link_enable;
  assign link_pop  = forward | discard;

  // ----------------------------------------------------------------
  // Shot groups
  // ----------------------------------------------------------------

  // A marker from a link that has already joined ends the group and opens the next
  assign marker_taken   = |candidate;
  assign window_expired = group_open & (window_count == 16'd0);
  assign join_group     = marker_taken & group_open & ~window_expired & ~|(grant & joined);
  assign open_group     = marker_taken & ~join_group;
  assign close          = window_expired | (open_group & group_open);
  assign missed         = close ? (active & ~joined) : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open   <= 1'b0;
      joined       <= 4'd0;
      window_count <= 16'd0;
    end else begin
      if (open_group) begin
        group_open   <= 1'b1;
        joined       <= grant;
        window_count <= shot_window;
      end else if (close) begin
        group_open <= 1'b0;
        joined     <= 4'd0;
      end else if (group_open) begin
        joined       <= joined | grant;
        window_count <= window_count - 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Resync and beam words
  // ----------------------------------------------------------------

  // A resync leaving in this cycle already follows every word popped so far.
  // The link whose marker opens the next group gets none, as that marker would be ahead of it.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q           <= 4'd0;
      resync_pending     <= 4'd0;
      missed_group_event <= 4'd0;
      valid_q            <= 4'd0;
      open_q             <= 1'b0;
    end else begin
      active_q           <= active;
      resync_pending     <= (start | (missed & ~grant)) & ~resync_pending;
      missed_group_event <= missed;
      valid_q            <= resync_pending | forward;
      open_q             <= open_group;
    end
  end

  // With no word to forward the register holds a resync word, used only with a pending resync
  for (genvar n = 0; n < 4; n++) begin : gen_beam
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q[32*n +: 32] <= 32'd0;
      end else begin
        word_q[32*n+30 +: 2] <= forward[n] ? link_word[32*n+30 +: 2] : 2'b11;
        word_q[32*n    +: 30] <= link_word[32*n +: 30] & {30{forward[n]}};
      end
    end
  end

  // ----------------------------------------------------------------
  // Beam outputs
  // ----------------------------------------------------------------

  // The decisions above reach across the chip, so they end in one
  // register per link and a flag, and the words and the group number
  // leave a cycle later together. A marker still meets its group number.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_word  <= '0;
      beam_valid <= 4'd0;
      shot       <= 32'd0;
    end else begin
      beam_word  <= word_q;
      beam_valid <= valid_q;
      if (open_q) begin
        shot <= shot + 32'd1;
      end
    end
  end

endmodule
