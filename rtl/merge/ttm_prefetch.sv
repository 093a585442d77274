// ----------------------------------------------------------------
// ttm_prefetch.sv  Three-entry channel prefetch buffer
// ----------------------------------------------------------------

module ttm_prefetch (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [7:0]  shot,
  input  logic [7:0]  floor_byte,
  input  logic        epoch_tick,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        read_valid,
  input  logic [31:0] read_key,
  input  logic [1:0]  read_tag,

  input  logic [31:0] bound_key,
  input  logic        bound_none,
  input  logic        bound_stale,

  output logic        head_record,
  output logic        head_none,
  output logic [31:0] head_key,
  output logic        head_stale,
  output logic        head_discard,
  output logic [1:0]  head_tag,
  input  logic        pop,

  output logic        arrival_discard,
  output logic        busy
);

  function automatic logic [1:0] next_tag(input logic [1:0] tag, input logic tick);
    next_tag = (tick && tag != 2'd2) ? tag + 2'd1 : tag;
  endfunction

  function automatic logic is_stale(input logic [7:0] shot_byte, input logic [7:0] key_byte);
    logic [7:0] age;
    age      = shot_byte - key_byte;
    is_stale = !age[7] && (age[6:0] > 7'd64);
  endfunction

  // entries, slot 0 is the head
  logic [1:0]  count;
  logic [31:0] entry_key   [3];
  logic [1:0]  entry_tag   [3];
  logic        entry_stale [3];

  // reads in flight, one and two cycles old
  logic read_first;
  logic read_second;

  // last released key
  logic        released_valid;
  logic [31:0] released_key;
  logic [1:0]  released_tag;
  logic        released_stale;

  // arrival
  logic       keep;
  logic [1:0] arrival_tag;

  assign arrival_tag     = next_tag(read_tag, epoch_tick);
  assign keep            = read_valid && read_tag != 2'd2;
  assign arrival_discard = read_valid && read_tag == 2'd2;

  // A read is issued while entries and reads in flight leave room after
  // this cycle's pop, so one channel alone refills every cycle.
  logic [2:0] committed;
  logic       room_kept;
  logic       room_popped;

  assign committed   = {1'b0, count} + {2'b00, read_first} + {2'b00, read_second};
  assign room_kept   = committed < 3'd3;
  assign room_popped = committed < 3'd4;
  assign fifo_read   = !fifo_empty && (pop ? room_popped : room_kept);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first  <= fifo_read;
      read_second <= read_first;
    end
  end

  // entry update
  logic [1:0] write_index;

  assign write_index = count - {1'b0, pop};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count - {1'b0, pop} + {1'b0, keep};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        shift;
    logic        write;
    logic [31:0] next_key;
    logic [1:0]  next_entry_tag;

    assign write = keep && (write_index == i[1:0]);
    if (i < 2) begin : g_shift
      assign shift          = pop && (count > i[1:0] + 2'd1);
      assign next_key       = entry_key[i+1];
      assign next_entry_tag = entry_tag[i+1];
    end else begin : g_last
      assign shift          = 1'b0;
      assign next_key       = entry_key[i];
      assign next_entry_tag = entry_tag[i];
    end

    always_ff @(posedge core_clk) begin
      if (write) begin
        entry_key[i] <= read_key;
      end else if (shift) begin
        entry_key[i] <= next_key;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_tag[i]   <= 2'd0;
        entry_stale[i] <= 1'b0;
      end else if (write) begin
        entry_tag[i]   <= arrival_tag;
        entry_stale[i] <= is_stale(shot, read_key[31:24]);
      end else if (shift) begin
        entry_tag[i]   <= next_tag(next_entry_tag, epoch_tick);
        entry_stale[i] <= is_stale(shot, next_key[31:24]);
      end else begin
        entry_tag[i]   <= next_tag(entry_tag[i], epoch_tick);
        entry_stale[i] <= is_stale(shot, entry_key[i][31:24]);
      end
    end
  end

  // last released key, for the bound while a read is in flight
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      released_valid <= 1'b0;
      released_key   <= 32'd0;
      released_tag   <= 2'd0;
      released_stale <= 1'b0;
    end else if (pop && !head_discard) begin
      released_valid <= 1'b1;
      released_key   <= entry_key[0];
      released_tag   <= next_tag(entry_tag[0], epoch_tick);
      released_stale <= is_stale(shot, entry_key[0][31:24]);
    end else begin
      released_tag   <= next_tag(released_tag, epoch_tick);
      released_stale <= is_stale(shot, released_key[31:24]);
    end
  end

  // presentation
  logic pending;
  logic released_usable;

  assign pending         = read_first || read_second || !fifo_empty;
  assign released_usable = released_valid && released_tag != 2'd2;

  // With no usable released key the channel shows a bound 127 shots
  // behind (floor_byte), the oldest key that a word with a live epoch tag
  // can carry.
  always_comb begin
    head_record  = count != 2'd0;
    head_none    = 1'b0;
    head_discard = head_record && entry_tag[0] == 2'd2;
    head_tag     = entry_tag[0];
    if (head_record) begin
      head_key   = entry_key[0];
      head_stale = entry_stale[0];
    end else if (pending && released_usable) begin
      head_key   = released_key;
      head_stale = released_stale;
    end else if (pending) begin
      head_key   = {floor_byte, 24'd0};
      head_stale = 1'b1;
    end else begin
      head_key   = bound_key;
      head_stale = bound_stale;
      head_none  = bound_none;
    end
  end

  assign busy = head_record || read_first || read_second;

  overflow: assert property (@(posedge core_clk) disable iff (!rst_n) keep |-> (write_index != 2'd3));

endmodule
