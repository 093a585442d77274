// ----------------------------------------------------------------
// ttm_word_assembler.sv  Link beats to 32-bit words, with framing
// ----------------------------------------------------------------

module ttm_word_assembler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [7:0]  beat_data,

  input  logic        fifo_full,
  output logic        write_en,
  output logic [31:0] write_data,

  output logic        framing_loss,
  output logic        framed
);

  localparam logic [31:0] RESYNC_WORD = 32'hC000_0000;

  logic        framed_q;
  logic [1:0]  beat;
  logic [23:0] head;
  logic        resync_pending;

  logic [31:0] word;
  logic        word_done;
  logic        reserved;
  logic        partial;
  logic        overflow;
  logic        word_write;
  logic        resync_write;

  // ----------------------------------------------------------------
  // Word and losses
  // ----------------------------------------------------------------

  assign word      = {head, beat_data};
  assign word_done = beat_valid & framed_q & (beat == 2'd3);
  assign reserved  = word[31];

  // An idle beat that ends a word early loses that word
  assign partial = ~beat_valid & framed_q & (beat != 2'd0);

  // A pending resync goes first, so a word that meets it or a full FIFO is dropped
  assign resync_write = resync_pending & ~fifo_full;
  assign word_write   = word_done & ~resync_pending & ~fifo_full;
  assign overflow     = word_done & (resync_pending | fifo_full);

  assign framing_loss = partial | overflow | (word_write & reserved);

  // ----------------------------------------------------------------
  // FIFO write
  // ----------------------------------------------------------------

  // Both reserved types leave as type 10
  assign write_en   = word_write | resync_write;
  assign write_data = resync_write ? RESYNC_WORD : {word[31], word[30] & ~word[31], word[29:0]};

  // ----------------------------------------------------------------
  // Beat count and framing
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q <= 1'b0;
      beat     <= 2'd0;
    end else if (!beat_valid) begin
      framed_q <= 1'b1;
      beat     <= 2'd0;
    end else if (framed_q) begin
      beat <= beat + 2'd1;
      if (word_write & reserved) begin
        framed_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      head <= {head[15:0], beat_data};
    end
  end

  // A resync written in this cycle already follows every word written so far
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_pending <= 1'b0;
    end else begin
      resync_pending <= (resync_pending | framing_loss) & ~resync_write;
    end
  end

  assign framed = framed_q;

endmodule
