// ----------------------------------------------------------------
// ttm_beam_extend.sv  Coarse count extension to 40 bits
// ----------------------------------------------------------------

module ttm_beam_extend (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        decode_valid,
  input  logic        decode_timed,
  input  logic [1:0]  decode_type,
  input  logic [1:0]  decode_channel,
  input  logic [20:0] decode_coarse,
  input  logic [7:0]  decode_shot,
  output logic        compare_valid,
  output logic [1:0]  compare_type,
  output logic [1:0]  compare_channel,
  output logic        extend_valid,
  output logic [1:0]  extend_type,
  output logic [1:0]  extend_channel,
  output logic [39:0] extend_coarse,
  output logic [7:0]  extend_shot
);

  logic [20:0] coarse_last;
  logic        compare_timed;
  logic        compare_fell;
  logic [20:0] compare_coarse;
  logic [7:0]  compare_shot;
  logic [18:0] epoch;
  logic [18:0] epoch_next;

  // Compare stage, only hits and markers carry a coarse count
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_timed <= 1'b0;
      coarse_last <= '0;
    end else begin
      compare_valid <= decode_valid;
      compare_timed <= decode_timed;
      if (decode_timed) begin
        coarse_last <= decode_coarse;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    compare_type <= decode_type;
    compare_channel <= decode_channel;
    compare_coarse <= decode_coarse;
    compare_fell <= decode_coarse < coarse_last;
    compare_shot <= decode_shot;
  end

  // Epoch stage, the epoch counts falls of the coarse count
  assign epoch_next = epoch + {18'd0, compare_fell};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      extend_valid <= 1'b0;
      epoch <= '0;
    end else begin
      extend_valid <= compare_valid;
      if (compare_timed) begin
        epoch <= epoch_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    extend_type <= compare_type;
    extend_channel <= compare_channel;
    extend_coarse <= {epoch_next, compare_coarse};
    extend_shot <= compare_shot;
  end

endmodule
