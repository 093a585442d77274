// ----------------------------------------------------------------
// ttm_link_fifo.sv  Eight-word FIFO from a link to core_clk
// ----------------------------------------------------------------

module ttm_link_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_en,
  input  logic [31:0] write_data,
  output logic        write_full,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_pop,
  output logic [31:0] read_data,
  output logic        read_valid
);

  logic [31:0] memory [8];

  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;
  logic       write_accept;

  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       read_accept;

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  assign write_full     = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_accept   = write_en & ~write_full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_accept) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_bin[2:0]] <= write_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_read_sync
    ttm_sync2 u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  // A word becomes visible only through the synchronized write pointer,
  // so the read side never addresses the entry being written
  assign read_valid    = (read_gray != write_gray_sync);
  assign read_accept   = read_pop & read_valid;
  assign read_bin_next = read_bin + 4'd1;
  assign read_data     = memory[read_bin[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_accept) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_write_sync
    ttm_sync2 u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

endmodule
