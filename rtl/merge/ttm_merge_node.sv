// ----------------------------------------------------------------
// ttm_merge_node.sv  Two-input merge node with bounds
// ----------------------------------------------------------------

module ttm_merge_node #(
  parameter int PAYLOAD   = 2,
  // 1 at the top, where payload[23:0] holds shot bits [31:8]
  parameter bit FULL_SHOT = 1'b0
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic [31:0]        shot,
  input  logic               epoch_tick,

  input  logic               a_record,
  input  logic               a_none,
  input  logic [31:0]        a_key,
  input  logic               a_stale,
  input  logic               a_discard,
  input  logic [1:0]         a_tag,
  input  logic [PAYLOAD-1:0] a_payload,
  output logic               a_pop,

  input  logic               b_record,
  input  logic               b_none,
  input  logic [31:0]        b_key,
  input  logic               b_stale,
  input  logic               b_discard,
  input  logic [1:0]         b_tag,
  input  logic [PAYLOAD-1:0] b_payload,
  output logic               b_pop,

  output logic               out_record,
  output logic               out_none,
  output logic [31:0]        out_key,
  output logic               out_stale,
  output logic               out_discard,
  output logic [1:0]         out_tag,
  output logic [PAYLOAD-1:0] out_payload,
  input  logic               out_pop,

  output logic               discard
);

  // output buffer, slot 0 is the head
  logic [1:0]         count;
  logic [31:0]        slot_key     [2];
  logic [PAYLOAD-1:0] slot_payload [2];
  logic [1:0]         slot_tag     [2];
  logic               head_stale;
  logic               head_discard;

  // bound from the inputs of the previous cycle
  logic               bound_none;
  logic [31:0]        bound_key;
  logic               bound_stale;

  // compare
  logic [31:0] difference;
  logic        keys_equal;
  logic        a_less;
  logic        take_a;
  logic        drop_a;
  logic        drop_b;
  logic        move;

  assign difference = a_key - b_key;
  assign keys_equal = (a_key == b_key) && (a_stale == b_stale);
  assign a_less     = (a_stale != b_stale) ? a_stale : difference[31];

  always_comb begin
    if (b_none) begin
      take_a = 1'b1;
    end else if (a_none) begin
      take_a = 1'b0;
    end else if (keys_equal) begin
      take_a = a_record || !b_record;
    end else begin
      take_a = a_less;
    end
  end

  // select and pop
  assign drop_a  = a_record && a_discard;
  assign drop_b  = !drop_a && b_record && b_discard;
  assign move    = !drop_a && !(b_record && b_discard) && (take_a ? a_record : b_record) && (count != 2'd2);
  assign a_pop   = drop_a || (move && take_a);
  assign b_pop   = drop_b || (move && !take_a);
  assign discard = drop_a || drop_b;

  // winning input
  logic [31:0]        in_key;
  logic [PAYLOAD-1:0] in_payload;
  logic [1:0]         in_tag;

  assign in_key     = take_a ? a_key : b_key;
  assign in_payload = take_a ? a_payload : b_payload;
  assign in_tag     = take_a ? a_tag : b_tag;

  // The stale flag of a key taken into the buffer or the bound is worked
  // out again against the present shot. Carried over from the input, it
  // would lag one cycle behind the flags of the other keys, and a record
  // turning stale could pass a smaller key that had not turned yet. The
  // input's own flag is kept as well: a key once stale stays stale, and a
  // bound at the 127-shot floor reads 128 shots old here after a shot
  // change, an age that the shot byte no longer gives.
  function automatic logic byte_stale(input logic [7:0] now, input logic [7:0] key_byte);
    logic [7:0] age;
    age        = now - key_byte;
    byte_stale = !age[7] && (age[6:0] > 7'd64);
  endfunction

  logic a_fresh_stale;
  logic b_fresh_stale;
  logic in_stale;
  logic bound_fresh_stale;

  assign a_fresh_stale     = byte_stale(shot[7:0], a_key[31:24]);
  assign b_fresh_stale     = byte_stale(shot[7:0], b_key[31:24]);
  assign in_stale          = take_a ? (a_stale || a_fresh_stale) : (b_stale || b_fresh_stale);
  assign bound_fresh_stale = byte_stale(shot[7:0], bound_key[31:24]);

  // flags of a buffered entry against the current shot
  function automatic logic [1:0] next_tag(input logic [1:0] tag, input logic tick);
    next_tag = (tick && tag != 2'd2) ? tag + 2'd1 : tag;
  endfunction

  logic fresh_stale   [2];
  logic fresh_discard [2];

  for (genvar i = 0; i < 2; i++) begin : g_classify
    if (FULL_SHOT) begin : g_full
      logic [31:0] age;
      assign age              = shot - {slot_payload[i][23:0], slot_key[i][31:24]};
      assign fresh_stale[i]   = !age[31] && (age > 32'd64);
      assign fresh_discard[i] = !age[31] && (age >= 32'd120);
    end else begin : g_byte
      logic [7:0] age;
      assign age              = shot[7:0] - slot_key[i][31:24];
      assign fresh_stale[i]   = !age[7] && (age[6:0] > 7'd64);
      assign fresh_discard[i] = next_tag(slot_tag[i], epoch_tick) == 2'd2;
    end
  end

  // buffer update
  logic head_from_next;
  logic load_head;
  logic load_next;

  assign head_from_next = out_pop && (count == 2'd2);
  assign load_head      = move && (count == 2'd0 || (out_pop && count == 2'd1));
  assign load_next      = move && !out_pop && (count == 2'd1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count - {1'b0, out_pop} + {1'b0, move};
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_from_next) begin
      slot_key[0]     <= slot_key[1];
      slot_payload[0] <= slot_payload[1];
    end else if (load_head) begin
      slot_key[0]     <= in_key;
      slot_payload[0] <= in_payload;
    end
    if (load_next) begin
      slot_key[1]     <= in_key;
      slot_payload[1] <= in_payload;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag[0]     <= 2'd0;
      slot_tag[1]     <= 2'd0;
      head_stale      <= 1'b0;
      head_discard    <= 1'b0;
    end else begin
      if (head_from_next) begin
        slot_tag[0]     <= next_tag(slot_tag[1], epoch_tick);
        head_stale      <= fresh_stale[1];
        head_discard    <= fresh_discard[1];
      end else if (load_head) begin
        slot_tag[0]     <= next_tag(in_tag, epoch_tick);
        head_stale      <= in_stale;
        head_discard    <= !FULL_SHOT && next_tag(in_tag, epoch_tick) == 2'd2;
      end else begin
        slot_tag[0]     <= next_tag(slot_tag[0], epoch_tick);
        head_stale      <= fresh_stale[0];
        head_discard    <= fresh_discard[0];
      end
      if (load_next) begin
        slot_tag[1] <= next_tag(in_tag, epoch_tick);
      end else begin
        slot_tag[1] <= next_tag(slot_tag[1], epoch_tick);
      end
    end
  end

  // The bound is held while an input is dropped, because a discarded
  // key can lie outside the compare window.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_none  <= 1'b1;
      bound_key   <= 32'd0;
      bound_stale <= 1'b0;
    end else if (!discard) begin
      bound_none  <= a_none && b_none;
      bound_key   <= in_key;
      bound_stale <= in_stale;
    end else begin
      bound_stale <= bound_stale || bound_fresh_stale;
    end
  end

  // output
  assign out_record  = count != 2'd0;
  assign out_none    = !out_record && bound_none;
  assign out_key     = out_record ? slot_key[0] : bound_key;
  assign out_stale   = out_record ? head_stale : bound_stale;
  assign out_discard = out_record && head_discard;
  assign out_tag     = slot_tag[0];
  assign out_payload = slot_payload[0];

  pop_when_empty: assert property (@(posedge core_clk) disable iff (!rst_n) out_pop |-> out_record);

endmodule
