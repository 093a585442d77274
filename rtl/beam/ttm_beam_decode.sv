// ----------------------------------------------------------------
// ttm_beam_decode.sv  Word entry registers and field split
// ----------------------------------------------------------------

module ttm_beam_decode (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] in_word,
  input  logic        in_valid,
  input  logic [31:0] in_shot,
  output logic        decode_valid,
  output logic [1:0]  decode_type,
  output logic        decode_timed,
  output logic [1:0]  decode_channel,
  output logic [20:0] decode_coarse,
  output logic [6:0]  decode_fine,
  output logic [31:0] shot,
  output logic        epoch_tick
);

  logic [31:0] word;
  logic [25:0] epoch_last;

  // Entry registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      shot <= '0;
      epoch_last <= '0;
    end else begin
      decode_valid <= in_valid;
      shot <= in_shot;
      epoch_last <= shot[31:6];
    end
  end

  always_ff @(posedge core_clk) begin
    word <= in_word;
  end

  // Fields
  assign decode_type = word[31:30];
  assign decode_timed = decode_valid && !word[31];
  assign decode_channel = word[29:28];
  assign decode_coarse = word[27:7];
  assign decode_fine = word[6:0];

  // Epoch change of the registered shot
  assign epoch_tick = shot[31:6] != epoch_last;

endmodule
