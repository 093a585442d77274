// ----------------------------------------------------------------
// tb_top_merge.sv  Directed tests of the top merge
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tb_top_merge;

  logic         core_clk = 1'b0;
  logic         rst_n    = 1'b0;
  logic [31:0]  shot     = 32'h0000_0540;
  logic [3:0]   beam_mask = 4'hF;
  logic [3:0]   beam_in_reset = 4'h0;
  logic [255:0] beam_rec_data;
  logic [3:0]   beam_rec_valid;
  logic [3:0]   beam_rec_ready;
  logic [63:0]  out_record;
  logic         out_write;
  logic         out_full = 1'b0;
  logic         stale_release;
  logic         discard_event;

  int errors = 0;

  always #5 core_clk = !core_clk;

  ttm_top_merge dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .shot           (shot),
    .beam_mask      (beam_mask),
    .beam_in_reset  (beam_in_reset),
    .beam_rec_data  (beam_rec_data),
    .beam_rec_valid (beam_rec_valid),
    .beam_rec_ready (beam_rec_ready),
    .out_record     (out_record),
    .out_write      (out_write),
    .out_full       (out_full),
    .stale_release  (stale_release),
    .discard_event  (discard_event)
  );

  // ----------------------------------------------------------------
  // Beam ports: a record only on a credit two cycles old
  // ----------------------------------------------------------------

  logic [31:0] queue    [4][$];
  logic [31:0] bound    [4];
  logic [3:0]  flushed;
  logic [3:0]  ready_1;
  logic [3:0]  ready_2;

  for (genvar b = 0; b < 4; b++) begin : g_beam
    always @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_1[b]                <= 1'b0;
        ready_2[b]                <= 1'b0;
        beam_rec_valid[b]         <= 1'b0;
        beam_rec_data[64*b +: 64] <= 64'h0000_0001_0000_0000;
      end else begin
        ready_1[b] <= beam_rec_ready[b];
        ready_2[b] <= ready_1[b];
        if (ready_1[b] && queue[b].size() > 0) begin
          beam_rec_valid[b]         <= 1'b1;
          beam_rec_data[64*b +: 64] <= {2'b00, 2'(b), 2'd0, 2'b00, shot[31:8], queue[b].pop_front()};
        end else if (queue[b].size() == 0 && flushed[b]) begin
          beam_rec_valid[b]         <= 1'b0;
          beam_rec_data[64*b +: 64] <= 64'h0000_0001_0000_0000;
        end else begin
          beam_rec_valid[b]         <= 1'b0;
          beam_rec_data[64*b +: 64] <= {7'd0, shot[31:8], 1'b0, bound[b]};
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Output: order, counts and rate
  // ----------------------------------------------------------------

  logic [63:0] written [$];
  int          run = 0;
  int          longest_run = 0;
  int          discards = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (beam_rec_valid[b] && !ready_2[b]) begin
          errors++;
          $display("FAIL beam %0d record without credit at %0t", b, $time);
        end
      end
      discards <= discards + int'(discard_event);
      if (out_write) begin
        if (written.size() > 0 && $signed(out_record[31:0] - written[$][31:0]) < 0) begin
          errors++;
          $display("FAIL order: %h after %h at %0t", out_record[31:0], written[$][31:0], $time);
        end
        written.push_back(out_record);
        run <= run + 1;
        if (run + 1 > longest_run) longest_run <= run + 1;
      end else begin
        run <= 0;
      end
    end
  end

  task automatic check(input string name, input logic condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
    #1;
  endtask

  function automatic logic [31:0] key_at(input logic [7:0] shot_byte, input int tof);
    key_at = {shot_byte, 23'(tof), 1'b0};
  endfunction

  initial begin
    flushed = 4'h0;
    for (int b = 0; b < 4; b++) bound[b] = key_at(8'h40, 0);
    cycles(2);
    rst_n = 1'b1;
    cycles(4);

    // one beam owns the smallest keys: one record per cycle (R4, M5, M8)
    for (int i = 0; i < 40; i++) queue[0].push_back(key_at(8'h40, 10 + i));
    for (int b = 1; b < 4; b++) bound[b] = key_at(8'h40, 1000);
    cycles(60);
    check("stream all out", written.size() == 40);
    check("stream one per cycle", longest_run >= 36);

    // an output stall fills the port buffers without loss (M2)
    written.delete();
    bound[0] = key_at(8'h40, 2000);
    for (int i = 0; i < 20; i++) queue[1].push_back(key_at(8'h40, 1000 + i));
    for (int i = 0; i < 20; i++) queue[2].push_back(key_at(8'h40, 1000 + i));
    for (int b = 0; b < 4; b++) bound[b] = key_at(8'h40, 1500);
    for (int i = 0; i < 80; i++) begin
      out_full = (i % 7) < 4;
      cycles(1);
    end
    out_full = 1'b0;
    cycles(30);
    check("stall, all out", written.size() == 40);

    // a masked beam's bound counts as no-bound, its records still merge
    written.delete();
    beam_mask = 4'b1110;
    for (int b = 1; b < 4; b++) flushed[b] = 1'b1;
    bound[0] = key_at(8'h40, 100);
    for (int i = 0; i < 4; i++) queue[0].push_back(key_at(8'h40, 3000 + i));
    cycles(20);
    check("masked beam merges", written.size() == 4);
    beam_mask = 4'hF;

    // records 120 shots behind are discarded, 65 behind are stale
    written.delete();
    flushed = 4'hF;
    queue[3].push_back(key_at(8'h40, 5));
    cycles(2);
    shot = shot + 32'd70;
    cycles(20);
    check("stale record out", written.size() == 1);
    // beam 2's older bound holds the next record at its node input while
    // the shot advances by one per cycle
    flushed[2] = 1'b0;
    bound[2]   = key_at(8'h40, 0);
    cycles(10);
    queue[3].push_back(key_at(8'h40, 6));
    cycles(10);
    for (int i = 0; i < 60; i++) begin
      shot = shot + 32'd1;
      cycles(1);
    end
    cycles(10);
    check("old record discarded", written.size() == 1 && discards == 1);

    if (errors == 0) begin
      $display("PASS tb_top_merge");
    end else begin
      $error("tb_top_merge: %0d failures", errors);
    end
    $finish;
  end

endmodule
