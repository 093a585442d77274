// ----------------------------------------------------------------
// ttm_bist_collar.sv  SRAM BIST access and compare
// ----------------------------------------------------------------

module ttm_bist_collar (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic [8:0]       bist_addr,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [1:0]       bist_pattern,
  input  logic [3:0][31:0] fifo_rdata,
  input  logic [15:0]      table_rdata,
  output logic             func_allow,
  output logic             bist_mode,
  output logic             sram_write,
  output logic             sram_read,
  output logic [8:0]       sram_addr,
  output logic [31:0]      sram_wdata,
  output logic [4:0]       bist_fail
);

  logic        enable_q;
  logic        enable_last;
  logic        bist_allow;
  logic        write_q;
  logic        read_q;
  logic [8:0]  addr_q;
  logic [1:0]  pattern_q;
  logic        check1;
  logic        check2;
  logic [2:0]  expect1;
  logic [2:0]  expect2;
  logic [31:0] expected;
  logic [4:0]  mismatch;

  function automatic logic [31:0] pattern_word(input logic [1:0] pattern, input logic odd);
    if (!pattern[1]) begin
      pattern_word = {32{pattern[0]}};
    end else if (pattern[0] ^ odd) begin
      pattern_word = {16{2'b10}};
    end else begin
      pattern_word = {16{2'b01}};
    end
  endfunction

  // Entry registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      bist_mode <= 1'b0;
      enable_last <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      addr_q <= '0;
      pattern_q <= '0;
    end else begin
      enable_q <= bist_en;
      bist_mode <= enable_q;
      enable_last <= bist_mode;
      write_q <= bist_write;
      read_q <= bist_read;
      addr_q <= bist_addr;
      pattern_q <= bist_pattern;
    end
  end

  // The macros allow no access in the cycle before or after their
  // BIST_EN changes, so both sides stand still for those cycles.
  assign func_allow = !enable_q && !bist_mode && !enable_last;
  assign bist_allow = enable_q && bist_mode && enable_last;
  assign sram_write = bist_allow && write_q;
  assign sram_read = bist_allow && read_q;
  assign sram_addr = addr_q;
  assign sram_wdata = pattern_word(pattern_q, addr_q[0]);

  // Compare two cycles after the read, against the registered DOUT
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      check1 <= 1'b0;
      check2 <= 1'b0;
      expect1 <= '0;
      expect2 <= '0;
    end else begin
      check1 <= sram_read;
      check2 <= check1;
      expect1 <= {pattern_q, addr_q[0]};
      expect2 <= expect1;
    end
  end

  assign expected = pattern_word(expect2[2:1], expect2[0]);

  for (genvar s = 0; s < 4; s++) begin : g_fifo
    assign mismatch[s] = fifo_rdata[s] != expected;
  end
  assign mismatch[4] = table_rdata != expected[15:0];

  // Sticky fails, cleared as bist_en rises
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (enable_q && !bist_mode) begin
      bist_fail <= '0;
    end else if (check2) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
