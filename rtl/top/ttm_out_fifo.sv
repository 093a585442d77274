// ----------------------------------------------------------------
// ttm_out_fifo.sv  Output record FIFO, core_clk to rec_clk
// ----------------------------------------------------------------

module ttm_out_fifo (
  // write side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] out_record,
  input  logic        out_write,
  output logic        out_full,
  input  logic        write_block,
  input  logic        scan_en,

  // read side
  input  logic        rec_clk,
  input  logic        rec_rst_n,
  output logic [63:0] head,
  output logic        empty,
  input  logic        pop
);

  logic [63:0] entry [32];

  logic [5:0]  write_bin;
  logic [5:0]  write_gray;
  logic [5:0]  write_bin_next;
  logic [5:0]  read_gray_sync;
  logic [5:0]  read_bin_sync;
  logic        write_accept;
  logic        full_q;
  logic [31:0] entry_clk;

  logic [5:0]  read_bin;
  logic [5:0]  read_gray;
  logic [5:0]  read_bin_next;
  logic [5:0]  write_gray_sync;

  // ----------------------------------------------------------------
  // Write side, core_clk
  // ----------------------------------------------------------------

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    ttm_sync2 u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_read_bin
    assign read_bin_sync[i] = ^read_gray_sync[5:i];
  end

  // Writes are refused while the output path is in reset, so the merge
  // holds its records until the read side has been flushed.
  assign out_full       = full_q | write_block;
  assign write_accept   = out_write & ~out_full;
  assign write_bin_next = write_bin + {5'd0, write_accept};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      full_q     <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      full_q     <= write_bin_next[5] != read_bin_sync[5] && write_bin_next[4:0] == read_bin_sync[4:0];
    end
  end

  // Storage
  // Each entry has its own clock gate instead of a hold multiplexer on
  // every bit. Entries are not reset, a read never reaches an unwritten one.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    ttm_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (write_accept & write_bin[4:0] == 5'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= out_record;
    end

    assign entry[i] = word;
  end

  // ----------------------------------------------------------------
  // Read side, rec_clk
  // ----------------------------------------------------------------

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    ttm_sync2 u_sync (
      .clk   (rec_clk),
      .rst_n (rec_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign read_bin_next = read_bin + {5'd0, pop};

  always_ff @(posedge rec_clk or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign empty = read_gray == write_gray_sync;
  assign head  = entry[read_bin[4:0]];

  property write_only_with_room;
    @(posedge core_clk) disable iff (!core_rst_n) out_write |-> !out_full;
  endproperty

  assert property (write_only_with_room);

  property pop_only_with_record;
    @(posedge rec_clk) disable iff (!rec_rst_n) pop |-> !empty;
  endproperty

  assert property (pop_only_with_record);

endmodule
