// ----------------------------------------------------------------
// ttm_port_buffer.sv  Input register and four entries per beam port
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
  // Input register
  // ----------------------------------------------------------------

  // The port is registered on arrival, because the beam's pins lie up to
  // 1.8 mm away, and the entries and the bound take it from here. The
  // register counts as a fifth slot in the credit, so it holds only a
  // record that finds the entries full, and no record can arrive then.
  logic        in_valid;
  logic [31:0] in_key;
  logic [3:0]  in_source;
  logic [24:0] in_shot;
  logic        write;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || write) begin
      in_valid <= rec_valid && !ignore;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!in_valid || write) begin
      in_key    <= rec_data[31:0];
      in_source <= rec_data[61:58];
      in_shot   <= rec_data[56:32];
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [2:0]  count;
  logic [31:0] entry_key     [4];
  logic [27:0] entry_payload [4];
  logic [2:0]  write_index;

  assign write_index = count - {2'b00, pop};
  assign write       = in_valid && (write_index != 3'd4);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= write_index + {2'b00, write};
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
          entry_key[i]     <= in_key;
          entry_payload[i] <= {in_source, in_shot[23:0]};
        end else if (shift) begin
          entry_key[i]     <= entry_key[i+1];
          entry_payload[i] <= entry_payload[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge core_clk) begin
        if (load) begin
          entry_key[i]     <= in_key;
          entry_payload[i] <= {in_source, in_shot[23:0]};
        end
      end
    end
  end

  // flags of the next head, registered
  logic [1:0] head_flags;
  logic [1:0] flags_now;
  logic [1:0] flags_second;
  logic [1:0] flags_input;

  assign flags_now    = classify(shot, {entry_payload[0][23:0], entry_key[0][31:24]});
  assign flags_second = classify(shot, {entry_payload[1][23:0], entry_key[1][31:24]});
  assign flags_input  = classify(shot, {in_shot[23:0], in_key[31:24]});

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_flags <= 2'b00;
    end else if (pop && count >= 3'd2) begin
      head_flags <= flags_second;
    end else if (write && write_index == 3'd0) begin
      head_flags <= flags_input;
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
    end else if (!in_valid) begin
      port_bound_key  <= in_key;
      port_bound_shot <= in_shot[24:1];
      port_bound_none <= in_shot[0];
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

  // Credits given in the last three cycles may still bring a record, and
  // the input register holds one more.
  logic       credit_1;
  logic       credit_2;
  logic [3:0] committed;
  logic       room_kept;
  logic       room_popped;

  assign committed   = {1'b0, count} + {3'b000, in_valid} + {3'b000, rec_ready}
                     + {3'b000, credit_1} + {3'b000, credit_2};
  assign room_kept   = committed <= 4'd4;
  assign room_popped = committed <= 4'd5;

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

  overflow: assert property (@(posedge core_clk) disable iff (!rst_n) rec_valid && !ignore |-> !in_valid || write);

endmodule
