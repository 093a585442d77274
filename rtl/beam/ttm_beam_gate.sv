// ----------------------------------------------------------------
// ttm_beam_gate.sv  Range gates and merge key
// ----------------------------------------------------------------

module ttm_beam_gate
  import ttm_beam_pkg::*;
#(
  parameter int GATES = 4
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        saturate_valid,
  input  word_kind_t                  saturate_kind,
  input  logic [1:0]                  saturate_channel,
  input  logic [7:0]                  saturate_shot,
  input  logic [22:0]                 saturate_tof,
  input  logic [3:0][GATES-1:0]       gate_enable,
  input  logic [3:0][GATES-1:0][22:0] gate_start,
  input  logic [3:0][GATES-1:0][22:0] gate_stop,
  output logic                        gate_valid,
  output word_kind_t                  gate_kind,
  output logic [1:0]                  gate_channel,
  output logic [31:0]                 gate_key
);

  logic [GATES-1:0]       enable_sel;
  logic [GATES-1:0][22:0] start_sel;
  logic [GATES-1:0][22:0] stop_sel;
  logic [GATES-1:0]       in_range;

  assign enable_sel = gate_enable[saturate_channel];
  assign start_sel = gate_start[saturate_channel];
  assign stop_sel = gate_stop[saturate_channel];

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    assign in_range[g] = enable_sel[g] && (saturate_tof >= start_sel[g]) && (saturate_tof < stop_sel[g]);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
    end else begin
      gate_valid <= saturate_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    gate_kind <= saturate_kind;
    gate_channel <= saturate_channel;
    gate_key <= {saturate_shot, saturate_tof, |in_range};
  end

endmodule
