// ----------------------------------------------------------------
// tb_merge_node.sv  Directed tests of the merge node
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tb_merge_node;

  logic        core_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic [31:0] shot     = 32'd200;
  logic        epoch_tick = 1'b0;

  logic        a_record, a_none, a_stale, a_discard;
  logic [31:0] a_key;
  logic        b_record, b_none, b_stale, b_discard;
  logic [31:0] b_key;
  logic        a_pop, b_pop;
  logic        out_record, out_none, out_stale, out_discard;
  logic [31:0] out_key;
  logic [1:0]  out_tag;
  logic [1:0]  out_payload;
  logic        out_pop = 1'b0;
  logic        discard;

  int errors = 0;

  always #5 core_clk = !core_clk;

  ttm_merge_node #(
    .PAYLOAD   (2),
    .FULL_SHOT (1'b0)
  ) dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .shot        (shot),
    .epoch_tick  (epoch_tick),
    .a_record    (a_record),
    .a_none      (a_none),
    .a_key       (a_key),
    .a_stale     (a_stale),
    .a_discard   (a_discard),
    .a_tag       (2'd0),
    .a_payload   (2'd0),
    .a_pop       (a_pop),
    .b_record    (b_record),
    .b_none      (b_none),
    .b_key       (b_key),
    .b_stale     (b_stale),
    .b_discard   (b_discard),
    .b_tag       (2'd0),
    .b_payload   (2'd1),
    .b_pop       (b_pop),
    .out_record  (out_record),
    .out_none    (out_none),
    .out_key     (out_key),
    .out_stale   (out_stale),
    .out_discard (out_discard),
    .out_tag     (out_tag),
    .out_payload (out_payload),
    .out_pop     (out_pop),
    .discard     (discard)
  );

  // input kinds
  localparam int RECORD = 0;
  localparam int BOUND  = 1;
  localparam int NONE   = 2;

  task automatic set_a(input int kind, input logic [31:0] key, input logic stale = 1'b0, input logic drop = 1'b0);
    a_record  = kind == RECORD;
    a_none    = kind == NONE;
    a_key     = key;
    a_stale   = stale;
    a_discard = drop;
  endtask

  task automatic set_b(input int kind, input logic [31:0] key, input logic stale = 1'b0, input logic drop = 1'b0);
    b_record  = kind == RECORD;
    b_none    = kind == NONE;
    b_key     = key;
    b_stale   = stale;
    b_discard = drop;
  endtask

  task automatic check(input string name, input logic condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic cycle();
    @(posedge core_clk);
    #1;
  endtask

  // empty the output buffer
  task automatic drain();
    set_a(NONE, 0);
    set_b(NONE, 0);
    out_pop = 1'b0;
    repeat (4) begin
      #1;
      out_pop = out_record;
      cycle();
    end
    out_pop = 1'b0;
  endtask

  function automatic logic [31:0] key_at(input int shot_byte, input int time_part);
    key_at = {8'(shot_byte), 24'(time_part)};
  endfunction

  initial begin
    set_a(NONE, 0);
    set_b(NONE, 0);
    repeat (2) cycle();
    rst_n = 1'b1;
    cycle();

    // after reset the node has no bound
    check("reset no-bound", out_none && !out_record);

    // a smaller bound holds the record back
    set_a(RECORD, key_at(200, 100));
    set_b(BOUND, key_at(200, 50));
    #1;
    check("wait on smaller bound", !a_pop && !b_pop);
    cycle();
    check("bound passed on", !out_record && !out_none && out_key == key_at(200, 50));

    // a smaller record moves and pops in the same cycle
    set_b(BOUND, key_at(200, 150));
    #1;
    check("record moves", a_pop && !b_pop);
    cycle();
    check("record at output", out_record && out_key == key_at(200, 100) && out_payload == 2'd0);
    drain();

    // a record wins a tie against a bound
    set_a(BOUND, key_at(200, 100));
    set_b(RECORD, key_at(200, 100));
    #1;
    check("record wins tie with bound", b_pop && !a_pop);
    cycle();
    drain();

    // input 0 wins a tie between records
    set_a(RECORD, key_at(200, 100));
    set_b(RECORD, key_at(200, 100));
    #1;
    check("input 0 wins tie", a_pop && !b_pop);
    cycle();
    drain();

    // no-bound loses to every key, and two pass it on (R3, node N4)
    set_a(NONE, 0);
    set_b(RECORD, key_at(5, 0));
    #1;
    check("no-bound loses to record", b_pop && !a_pop);
    cycle();
    drain();
    set_a(NONE, 0);
    set_b(BOUND, key_at(5, 0));
    cycle();
    check("no-bound loses to bound", !out_none && out_key == key_at(5, 0));
    set_b(NONE, 0);
    cycle();
    check("two no-bounds pass on", out_none);

    // a stale key wins where the signed difference says otherwise
    set_a(RECORD, key_at(250, 0));
    set_b(RECORD, key_at(100, 0), 1'b1);
    #1;
    check("stale wins", b_pop && !a_pop);
    cycle();
    check("stale flag kept", out_record && out_stale);
    drain();

    // a discard-flagged record is dropped and the bound held
    set_a(BOUND, key_at(200, 40));
    set_b(BOUND, key_at(200, 60));
    cycle();
    set_a(RECORD, key_at(10, 0), 1'b0, 1'b1);
    #1;
    check("discard pops", a_pop && !b_pop && discard);
    cycle();
    check("discard not moved", !out_record);
    check("bound held over discard", out_key == key_at(200, 40));

    // bound is the smaller input (node N6)
    set_a(BOUND, key_at(200, 80));
    set_b(BOUND, key_at(200, 60));
    cycle();
    check("bound is the smaller input", !out_record && out_key == key_at(200, 60));

    // full buffer stops the move (node N2)
    set_a(RECORD, key_at(200, 1));
    set_b(BOUND, key_at(200, 90));
    cycle();
    set_a(RECORD, key_at(200, 2));
    cycle();
    set_a(RECORD, key_at(200, 3));
    #1;
    check("no move into full buffer", !a_pop);
    cycle();
    check("full buffer head", out_record && out_key == key_at(200, 1));
    drain();

    // one record per cycle with both inputs streaming (node N3, N5)
    begin
      int taken;
      int a_next;
      int b_next;
      logic [31:0] last;
      taken  = 0;
      a_next = 10;
      b_next = 11;
      last   = 32'd0;
      for (int i = 0; i < 24; i++) begin
        set_a(RECORD, key_at(200, a_next));
        set_b(RECORD, key_at(200, b_next));
        #1;
        out_pop = out_record;
        if (out_record) begin
          check("stream order", taken == 0 || $signed(out_key - last) > 0);
          last = out_key;
          taken++;
        end
        #1;
        if (a_pop) a_next += 2;
        if (b_pop) b_next += 2;
        cycle();
      end
      out_pop = 1'b0;
      check("one record per cycle", taken >= 22);
    end

    if (errors == 0) begin
      $display("PASS tb_merge_node");
    end else begin
      $error("tb_merge_node: %0d failures", errors);
    end
    $finish;
  end

endmodule
