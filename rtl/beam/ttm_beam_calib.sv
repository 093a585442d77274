// ----------------------------------------------------------------
// ttm_beam_calib.sv  Calibration table lookup and its port
// ----------------------------------------------------------------

module ttm_beam_calib (
  input  logic        core_clk,
  input  logic        decode_timed,
  input  logic [1:0]  decode_channel,
  input  logic [6:0]  decode_fine,
  output logic [15:0] calib_fraction,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_addr,
  input  logic [15:0] table_wdata,
  output logic        table_grant,
  input  logic        func_allow,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_wdata
);

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [15:0] sram_rdata;

  // Port sharing, the pipeline first
  assign table_grant = table_request && !decode_timed;
  assign sram_enable = func_allow && (decode_timed || table_request);
  assign sram_write = !decode_timed && table_write;
  assign sram_addr = decode_timed ? {decode_channel, decode_fine} : table_addr;

  ttm_sram_cal u_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .wdata      (table_wdata),
    .rdata      (sram_rdata),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // DOUT straight into a register, read two cycles after the request
  always_ff @(posedge core_clk) begin
    calib_fraction <= sram_rdata;
  end

endmodule
