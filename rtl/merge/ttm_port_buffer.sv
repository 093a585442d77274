// ----------------------------------------------------------------
// ttm_port_buffer.sv  Four-entry buffer behind one beam port
// ----------------------------------------------------------------

module ttm_port_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] shot,
  input  logic        ignore,
  input  logic        masked,

  input  logic [63:0] rec_data,
  input  logic        rec_valid,
  output logic        rec_ready,

  output logic        head_record,
  output logic        head_none,
  output logic [31:0] head_key,
  output logic        head_stale,
  output logic        head_discard,
  output logic [27:0] head_payload,
  input  logic        pop
);

  // age against the chip's shot number, {stale, discard}
  function automatic logic [1:0] classify(input logic [31:0] now, input logic [31:0] key_shot);
    logic [31:0] age;
    age      = now - key_shot;
    classify = {!age[31] && (age > 32'd64), !age[31] && (age >= 32'd120)};
  endfunction

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  // The entries take the port directly, so a slot freed in cycle 0 is
  // refilled in cycle 3 and four entries keep one record per cycle.
  logic [2:0]  count;
  logic [31:0] entry_key     [4];
  logic [27:0] entry_payload [4];
  logic        write;
  logic [2:0]  write_index;
  logic [31:0] port_key;
  logic [27:0] port_payload;

  assign write        = rec_valid && !ignore;
  assign write_index  = count - {2'b00, pop};
  assign port_key     = rec_data[31:0];
  assign port_payload = {rec_data[61:58], rec_data[55:32]};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count - {2'b00, pop} + {2'b00, write};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic load;

    assign load = write && (write_index == i[2:0]);
    if (i < 3) begin : g_shift
      logic shift;

      assign shift = pop && (count > i[2:0] + 3'd1);
      always_ff @(posedge core_clk) begin
        if (load) begin
          entry_key[i]     <= port_key;
          entry_payload[i] <= port_payload;
        end else if (shift) begin
          entry_key[i]     <= entry_key[i+1];
          entry_payload[i] <= entry_payload[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge core_clk) begin
        if (load) begin
          entry_key[i]     <= port_key;
          entry_payload[i] <= port_payload;
        end
      end
    end
  end

  // flags of the next head, registered
  logic [1:0] head_flags;
  logic [1:0] flags_now;
  logic [1:0] flags_second;
  logic [1:0] flags_port;

  assign flags_now    = classify(shot, {entry_payload[0][23:0], entry_key[0][31:24]});
  assign flags_second = classify(shot, {entry_payload[1][23:0], entry_key[1][31:24]});
  assign flags_port   = classify(shot, {port_payload[23:0], port_key[31:24]});

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_flags <= 2'b00;
    end else if (pop && count >= 3'd2) begin
      head_flags <= flags_second;
    end else if (write && write_index == 3'd0) begin
      head_flags <= flags_port;
    end else begin
      head_flags <= flags_now;
    end
  end

  // ----------------------------------------------------------------
  // Bound
  // ----------------------------------------------------------------

  logic [31:0] port_bound_key;
  logic [23:0] port_bound_shot;
  logic        port_bound_none;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bound_key  <= 32'd0;
      port_bound_shot <= 24'd0;
      port_bound_none <= 1'b1;
    end else if (ignore) begin
      port_bound_none <= 1'b1;
    end else if (!rec_valid) begin
      port_bound_key  <= rec_data[31:0];
      port_bound_shot <= rec_data[56:33];
      port_bound_none <= rec_data[32];
    end
  end

  // a bound 120 or more behind is held at 120 behind
  logic [31:0] bound_key;
  logic        bound_stale;
  logic        bound_none;
  logic [1:0]  bound_flags;
  logic [7:0]  held_byte;

  assign bound_flags = classify(shot, {port_bound_shot, port_bound_key[31:24]});
  assign held_byte   = shot[7:0] - 8'd120;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_key   <= 32'd0;
      bound_stale <= 1'b0;
      bound_none  <= 1'b1;
    end else begin
      bound_key   <= bound_flags[0] ? {held_byte, 24'd0} : port_bound_key;
      bound_stale <= bound_flags[1];
      bound_none  <= port_bound_none || masked || ignore;
    end
  end

  // ----------------------------------------------------------------
  // Credit
  // ----------------------------------------------------------------

  // Credits given in the last three cycles may still bring a record.
  logic       credit_1;
  logic       credit_2;
  logic [2:0] committed;
  logic       room_kept;
  logic       room_popped;

  assign committed   = count + {2'b00, rec_ready} + {2'b00, credit_1} + {2'b00, credit_2};
  assign room_kept   = committed <= 3'd3;
  assign room_popped = committed <= 3'd4;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      credit_1  <= 1'b0;
      credit_2  <= 1'b0;
    end else if (ignore) begin
      rec_ready <= 1'b0;
      credit_1  <= 1'b0;
      credit_2  <= 1'b0;
    end else begin
      rec_ready <= pop ? room_popped : room_kept;
      credit_1  <= rec_ready;
      credit_2  <= credit_1;
    end
  end

  // ----------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------

  assign head_record  = count != 3'd0;
  assign head_none    = !head_record && bound_none;
  assign head_key     = head_record ? entry_key[0] : bound_key;
  assign head_stale   = head_record ? head_flags[1] : bound_stale;
  assign head_discard = head_record && head_flags[0];
  assign head_payload = entry_payload[0];

  overflow: assert property (@(posedge core_clk) disable iff (!rst_n) write |-> (write_index != 3'd4));

endmodule
