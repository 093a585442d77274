// ----------------------------------------------------------------
// ttm_link_rx.sv  Receiver of one front-end link
// ----------------------------------------------------------------

module ttm_link_rx #(
  parameter int MATCH_CELLS = 1
) (
  input  logic        fe_clk,
  input  logic [7:0]  lane,
  input  logic        valid,
  output logic        capture_clk,
  input  logic        fe_rst_n,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] word,
  output logic        word_valid,
  input  logic        word_pop,
  output logic        framing_loss_event,
  output logic        framed
);

  logic [8:0]  pad_bits;
  logic [8:0]  even_bits;
  logic [8:0]  matched_bits;

  logic [7:0]  lane_q;
  logic        valid_q;

  logic        fifo_full;
  logic        fifo_pop;
  logic [31:0] fifo_word;
  logic        fifo_valid;
  logic        write_en;
  logic [31:0] write_data;
  logic        framing_loss;
  logic        framed_fe;
  logic        loss_toggle;
  logic        loss_sync;
  logic        loss_seen;

  // ----------------------------------------------------------------
  // Capture clock and lanes
  // ----------------------------------------------------------------

  // Lanes are sampled on the falling edge of fe_clk
  ttm_clock_inv u_capture_inv (
    .clk   (fe_clk),
    .clk_n (capture_clk)
  );

  assign pad_bits = {valid, lane};

  // One sd3 cell per lane stands for the inverter and the capture tree until the tree is built
  for (genvar i = 0; i < 9; i++) begin : gen_lane
    ttm_lane_even u_even (
      .pad_data  (pad_bits[i]),
      .even_data (even_bits[i])
    );

    ttm_delay_line #(
      .COUNT (MATCH_CELLS)
    ) u_match (
      .data_in  (even_bits[i]),
      .data_out (matched_bits[i])
    );
  end

  // Capture flops have no reset, so every beat the assembler sees was sampled on the link
  always_ff @(posedge capture_clk) begin
    valid_q <= matched_bits[8];
    lane_q  <= matched_bits[7:0];
  end

  // ----------------------------------------------------------------
  // Word assembly and link FIFO
  // ----------------------------------------------------------------

  ttm_word_assembler u_assembler (
    .clk          (capture_clk),
    .rst_n        (fe_rst_n),
    .beat_valid   (valid_q),
    .beat_data    (lane_q),
    .fifo_full    (fifo_full),
    .write_en     (write_en),
    .write_data   (write_data),
    .framing_loss (framing_loss),
    .framed       (framed_fe)
  );

  ttm_link_fifo u_fifo (
    .write_clk   (capture_clk),
    .write_rst_n (fe_rst_n),
    .write_en    (write_en),
    .write_data  (write_data),
    .write_full  (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_pop    (fifo_pop),
    .read_data   (fifo_word),
    .read_valid  (fifo_valid)
  );

  // ----------------------------------------------------------------
  // Word register
  // ----------------------------------------------------------------

  // The shot unit lies across the die, so words reach it from a register
  // at the FIFO. The register refills only while empty, so the shot
  // unit's pop ends here and never reaches the FIFO pointers. One word
  // in two cycles is more than twice the link's word rate.
  assign fifo_pop = fifo_valid && !word_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
    end else if (word_pop) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_pop) begin
      word <= fifo_word;
    end
  end

  // ----------------------------------------------------------------
  // Status to core_clk
  // ----------------------------------------------------------------

  // Losses are at least two capture cycles apart, longer than two core cycles
  always_ff @(posedge capture_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      loss_toggle <= 1'b0;
    end else if (framing_loss) begin
      loss_toggle <= ~loss_toggle;
    end
  end

  ttm_sync2 u_loss_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (loss_toggle),
    .q     (loss_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loss_seen <= 1'b0;
    end else begin
      loss_seen <= loss_sync;
    end
  end

  assign framing_loss_event = loss_sync ^ loss_seen;

  ttm_sync2 u_framed_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (framed_fe),
    .q     (framed)
  );

endmodule
