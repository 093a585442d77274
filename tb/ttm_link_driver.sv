// ----------------------------------------------------------------
// ttm_link_driver.sv  Beat driver of one front-end link
// ----------------------------------------------------------------
`timescale 1ns/1ps

module ttm_link_driver (
  input  logic       fe_clk,
  output logic [7:0] lane,
  output logic       valid
);
  import ttm_tb_pkg::*;

  ttm_frontend source;
  logic [8:0]  beats[$];
  longint      beat_count;
  int          word_beat;

  initial begin
    lane = 8'h00;
    valid = 1'b0;
    beat_count = 0;
    word_beat = -1;
  end

  // Lanes change on the rising edge, so they are stable around the falling edge
  always @(posedge fe_clk) begin
    logic [8:0] beat;
    link_item_t item;
    if (source != null)
      while (beats.size() < 2) begin
        item = source.pull();
        for (int k = 0; k < int'(item.beats); k++)
          beats.push_back(item.beat[k]);
      end
    beat = 9'h000;
    if (beats.size() != 0)
      beat = beats.pop_front();
    valid <= beat[8];
    lane <= beat[7:0];
    beat_count++;
    if (!beat[8])
      word_beat = -1;
    else
      word_beat = (word_beat + 1) % 4;
  end

endmodule
