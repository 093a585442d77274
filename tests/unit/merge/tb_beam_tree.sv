// ----------------------------------------------------------------
// tb_beam_tree.sv  Directed tests of the beam merge tree
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tb_beam_tree;

  logic         core_clk = 1'b0;
  logic         rst_n    = 1'b0;
  logic [31:0]  shot     = 32'h0000_1234;
  logic         epoch_tick = 1'b0;
  logic [3:0]   fifo_empty;
  logic [3:0]   fifo_read;
  logic [3:0]   fifo_read_valid;
  logic [127:0] fifo_read_key;
  logic [7:0]   fifo_read_tag;
  logic [31:0]  bound_key  = 32'd0;
  logic         bound_none = 1'b0;
  logic [63:0]  rec_data;
  logic         rec_valid;
  logic         rec_ready  = 1'b0;
  logic         tree_empty;
  logic         stale_release;
  logic [2:0]   discard_count;

  int errors = 0;

  always #5 core_clk = !core_clk;

  ttm_beam_tree dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .beam_id         (2'd2),
    .shot            (shot),
    .epoch_tick      (epoch_tick),
    .fifo_empty      (fifo_empty),
    .fifo_read       (fifo_read),
    .fifo_read_valid (fifo_read_valid),
    .fifo_read_key   (fifo_read_key),
    .fifo_read_tag   (fifo_read_tag),
    .bound_key       (bound_key),
    .bound_none      (bound_none),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .tree_empty      (tree_empty),
    .stale_release   (stale_release),
    .discard_count   (discard_count)
  );

  // ----------------------------------------------------------------
  // Channel FIFOs, read latency of two cycles
  // ----------------------------------------------------------------

  logic [33:0] fifo_mem [4][256];
  int          write_pointer [4];
  int          read_pointer  [4];
  logic [3:0]  stage1_valid;
  logic [3:0]  stage2_valid;
  logic [33:0] stage1_word [4];
  logic [33:0] stage2_word [4];

  for (genvar c = 0; c < 4; c++) begin : g_fifo
    assign fifo_empty[c]             = read_pointer[c] == write_pointer[c];
    assign fifo_read_valid[c]        = stage2_valid[c];
    assign fifo_read_key[32*c +: 32] = stage2_word[c][31:0];
    assign fifo_read_tag[2*c +: 2]   = stage2_word[c][33:32];

    always @(posedge core_clk) begin
      if (fifo_read[c] && fifo_empty[c]) begin
        errors++;
        $display("FAIL read of empty channel %0d at %0t", c, $time);
      end
      stage1_valid[c] <= fifo_read[c] && rst_n;
      stage1_word[c]  <= fifo_mem[c][read_pointer[c] % 256];
      stage2_valid[c] <= stage1_valid[c];
      stage2_word[c]  <= stage1_word[c];
      if (fifo_read[c]) begin
        read_pointer[c] <= read_pointer[c] + 1;
      end
    end
  end

  task automatic write_word(input int c, input logic [31:0] key, input logic [1:0] tag = 2'd0);
    fifo_mem[c][write_pointer[c] % 256] = {tag, key};
    write_pointer[c]++;
  endtask

  function automatic logic [31:0] key_at(input logic [7:0] shot_byte, input int tof);
    key_at = {shot_byte, 23'(tof), 1'b0};
  endfunction

  // ----------------------------------------------------------------
  // Port: credit rule, order and counts
  // ----------------------------------------------------------------

  logic        ready_1 = 1'b0;
  logic        ready_2 = 1'b0;
  logic [63:0] records [$];
  int          dropped = 0;
  int          stale_count = 0;
  int          run = 0;
  int          longest_run = 0;

  always @(posedge core_clk) begin
    ready_2 <= ready_1;
    ready_1 <= rec_ready;
    if (rst_n) begin
      dropped     <= dropped + int'(discard_count);
      stale_count <= stale_count + int'(stale_release);
      if (rec_valid) begin
        if (!ready_2) begin
          errors++;
          $display("FAIL record without credit at %0t", $time);
        end
        if (records.size() > 0 && $signed(rec_data[31:0] - records[$][31:0]) < 0) begin
          errors++;
          $display("FAIL order: %h after %h at %0t", rec_data[31:0], records[$][31:0], $time);
        end
        records.push_back(rec_data);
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

  task automatic tick();
    epoch_tick = 1'b1;
    cycles(1);
    epoch_tick = 1'b0;
  endtask

  task automatic restart();
    rst_n = 1'b0;
    rec_ready = 1'b0;
    for (int c = 0; c < 4; c++) begin
      write_pointer[c] = 0;
      read_pointer[c]  = 0;
    end
    cycles(2);
    records.delete();
    dropped     = 0;
    stale_count = 0;
    longest_run = 0;
    rst_n = 1'b1;
    cycles(1);
  endtask

  function automatic int tof_of(input logic [63:0] record);
    tof_of = int'(record[23:1]);
  endfunction

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  initial begin
    stage1_valid = 4'd0;
    stage2_valid = 4'd0;
    for (int c = 0; c < 4; c++) begin
      write_pointer[c] = 0;
      read_pointer[c]  = 0;
    end

    // reset value at the port
    cycles(1);
    check("reset port", !rec_valid && rec_data == 64'h0000_0001_0000_0000);

    // one backlogged channel gives one record per cycle (R7)
    restart();
    bound_key  = key_at(8'h34, 900);
    bound_none = 1'b0;
    for (int i = 0; i < 8; i++) write_word(0, key_at(8'h34, 1000 + i));
    cycles(12);
    bound_key  = key_at(8'h34, 5000);
    rec_ready  = 1'b1;
    cycles(20);
    check("backlog all out", records.size() == 8);
    check("backlog one per cycle", longest_run == 8);

    // a read in flight shows the key last released (R7, model M1)
    restart();
    bound_key = key_at(8'h34, 1000);
    rec_ready = 1'b1;
    write_word(0, key_at(8'h34, 1000));
    write_word(1, key_at(8'h34, 1100));
    cycles(12);
    check("first record", records.size() == 1 && tof_of(records[0]) == 1000);
    write_word(0, key_at(8'h34, 1002));
    cycles(1);
    bound_key = key_at(8'h34, 5000);
    cycles(12);
    check("in-flight word first", records.size() == 3 && tof_of(records[1]) == 1002 && tof_of(records[2]) == 1100);

    // flush drains through the no-bound flag (R3, model M4)
    for (int pass = 0; pass < 2; pass++) begin
      logic [7:0] byte_now;
      byte_now = (pass == 0) ? 8'd76 : 8'd200;
      shot = {24'h000010, byte_now};
      restart();
      bound_key  = key_at(byte_now, 0);
      bound_none = 1'b0;
      rec_ready  = 1'b1;
      for (int i = 0; i < 3; i++) write_word(0, key_at(byte_now, 100 + i));
      cycles(12);
      check("held by bound", records.size() == 0);
      bound_none = 1'b1;
      cycles(12);
      check("flush drains", records.size() == 3);
      check("tree empty", tree_empty);
      check("no-bound at port", !rec_valid && rec_data == 64'h0000_0001_0000_0000);
      bound_none = 1'b0;
    end
    shot = 32'h0000_1234;

    // a word that arrives with epoch tag 2 is dropped and counted (model M6)
    restart();
    bound_none = 1'b1;
    rec_ready  = 1'b1;
    write_word(2, key_at(8'h34, 10), 2'd2);
    write_word(2, key_at(8'h34, 11), 2'd1);
    cycles(12);
    check("tag 2 dropped", dropped == 1);
    check("tag 1 kept", records.size() == 1 && tof_of(records[0]) == 11);

    // the seven records held in the tree across two epoch changes are
    // dropped, the word left in the FIFO (tag 0 here) is not
    restart();
    bound_none = 1'b1;
    rec_ready  = 1'b0;
    for (int i = 0; i < 8; i++) write_word(3, key_at(8'h34, 20 + i));
    cycles(12);
    tick();
    cycles(2);
    tick();
    cycles(2);
    rec_ready = 1'b1;
    cycles(20);
    check("held records dropped", records.size() == 1 && dropped == 7);

    // shot bits [31:8] rebuilt from in_shot, and the bound format
    restart();
    shot       = 32'h0000_0305;
    bound_key  = key_at(8'hFE, 7);
    bound_none = 1'b0;
    rec_ready  = 1'b1;
    write_word(1, key_at(8'hFE, 7));
    write_word(1, key_at(8'h05, 9));
    cycles(12);
    check("previous shot group", records.size() == 1 && records[0][55:32] == 24'h000002);
    check("record format", records[0][63:56] == {2'b00, 2'd2, 2'd1, 2'b00});
    bound_key = key_at(8'h05, 9);
    cycles(12);
    check("current shot group", records.size() == 2 && records[1][55:32] == 24'h000003);
    check("bound format", !rec_valid && rec_data == {7'd0, 24'h000003, 1'b0, key_at(8'h05, 9)});
    shot = 32'h0000_1234;

    // random credit, all channels, nothing lost (models M2, M5)
    restart();
    bound_key  = key_at(8'h34, 0);
    bound_none = 1'b0;
    for (int i = 0; i < 40; i++) write_word(i % 4, key_at(8'h34, 3000 + 7 * i));
    for (int i = 0; i < 200; i++) begin
      rec_ready = ($urandom % 3) != 0;
      if (i == 60) bound_none = 1'b1;
      cycles(1);
    end
    rec_ready = 1'b1;
    cycles(20);
    check("random credit, all out", records.size() == 40 && dropped == 0);

    if (errors == 0) begin
      $display("PASS tb_beam_tree");
    end else begin
      $error("tb_beam_tree: %0d failures", errors);
    end
    $finish;
  end

endmodule
