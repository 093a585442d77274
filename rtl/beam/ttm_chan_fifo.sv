// ----------------------------------------------------------------
// ttm_chan_fifo.sv  Channel FIFO with epoch tags
// ----------------------------------------------------------------

module ttm_chan_fifo (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] write_key,
  input  logic [9:0]  watermark,
  output logic        full,
  output logic        above_watermark,
  input  logic        epoch_tick,
  input  logic        read,
  output logic        empty,
  output logic        read_valid,
  output logic [31:0] read_key,
  output logic [1:0]  read_tag,
  output logic        idle,
  input  logic        func_allow,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  level;
  logic [9:0]  level_next;
  logic [9:0]  before_latest;
  logic [9:0]  before_older;
  logic [1:0]  tag_now;
  logic [1:0]  read_tag_early;
  logic        read_early;
  logic [31:0] sram_rdata;

  function automatic logic [1:0] age_step(input logic [1:0] tag, input logic tick);
    if (tick && (tag != 2'd2)) begin
      age_step = tag + 2'd1;
    end else begin
      age_step = tag;
    end
  endfunction

  // Level counts written words not yet requested
  always_comb begin
    level_next = level;
    if (write && !read) begin
      level_next = level + 10'd1;
    end else if (read && !write) begin
      level_next = level - 10'd1;
    end
  end

  assign empty = (level == 10'd0);
  assign idle = empty && !read_early && !read_valid;

  // A read of an empty FIFO would address the word being written
  read_when_empty: assert property (@(posedge core_clk) disable iff (!rst_n) read |-> !empty);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      full <= 1'b0;
      above_watermark <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      level <= level_next;
      full <= level_next[9];
      above_watermark <= level_next >= watermark;
    end
  end

  // Write pointer snapshots, kept as counts of words behind them
  assign tag_now = (before_older != 10'd0) ? 2'd2 : ((before_latest != 10'd0) ? 2'd1 : 2'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      before_latest <= '0;
      before_older <= '0;
    end else if (epoch_tick) begin
      before_older <= (read && (before_latest != 10'd0)) ? before_latest - 10'd1 : before_latest;
      before_latest <= read ? level - 10'd1 : level;
    end else if (read) begin
      if (before_older != 10'd0) begin
        before_older <= before_older - 10'd1;
      end
      if (before_latest != 10'd0) begin
        before_latest <= before_latest - 10'd1;
      end
    end
  end

  // Read in flight, and the tag aged by the ticks on the way
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_early <= 1'b0;
      read_valid <= 1'b0;
      read_tag_early <= '0;
      read_tag <= '0;
    end else begin
      read_early <= read;
      read_valid <= read_early;
      read_tag_early <= age_step(tag_now, epoch_tick);
      read_tag <= age_step(read_tag_early, epoch_tick);
    end
  end

  ttm_sram_fifo u_sram (
    .clk        (core_clk),
    .write      (write && func_allow),
    .write_addr (write_pointer),
    .write_data (write_key),
    .read       (read && func_allow),
    .read_addr  (read_pointer),
    .read_data  (sram_rdata),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // DOUT straight into a register
  always_ff @(posedge core_clk) begin
    read_key <= sram_rdata;
  end

endmodule
