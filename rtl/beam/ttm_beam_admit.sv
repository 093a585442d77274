// ----------------------------------------------------------------
// ttm_beam_admit.sv  Drop policy and channel FIFO write
// ----------------------------------------------------------------

module ttm_beam_admit
  import ttm_beam_pkg::*;
(
  input  logic        gate_valid,
  input  word_kind_t  gate_kind,
  input  logic [1:0]  gate_channel,
  input  logic        gate_inside,
  input  logic [3:0]  fifo_full,
  input  logic [3:0]  fifo_above,
  output logic [3:0]  fifo_write,
  output logic        count_hit,
  output logic        count_marker,
  output logic        count_reserved,
  output logic        count_resync,
  output logic        count_no_marker,
  output logic [3:0]  count_watermark,
  output logic [3:0]  count_full,
  output logic        leave_valid,
  output logic        leave_marker
);

  logic       hit;
  logic [3:0] select;

  assign hit = gate_valid && (gate_kind == KIND_HIT);
  assign select = 4'b0001 << gate_channel;

  // Full FIFO first, then the watermark for out-of-gate hits
  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign count_full[c] = hit && select[c] && fifo_full[c];
    assign count_watermark[c] = hit && select[c] && !fifo_full[c] && fifo_above[c] && !gate_inside;
    assign fifo_write[c] = hit && select[c] && !fifo_full[c] && !(fifo_above[c] && !gate_inside);
  end

  assign count_hit = |fifo_write;
  assign count_marker = gate_valid && (gate_kind == KIND_MARKER);
  assign count_reserved = gate_valid && (gate_kind == KIND_RESERVED);
  assign count_resync = gate_valid && (gate_kind == KIND_RESYNC);
  assign count_no_marker = gate_valid && (gate_kind == KIND_NO_MARKER);

  // Accepted words move the bound, dropped or not
  assign leave_valid = hit || count_marker;
  assign leave_marker = count_marker;

endmodule
