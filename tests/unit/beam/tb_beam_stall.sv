// ----------------------------------------------------------------
// tb_beam_stall.sv  Partition port bounds across a long credit stall
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tb_beam_stall;

  localparam int GATES       = 8;
  localparam int FIRST_SHOT  = 47;
  localparam int HELD_LEAST  = 5;
  localparam int CYCLE_LIMIT = 200000;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic [31:0] in_word   = '0;
  logic        in_valid  = 1'b0;
  logic [31:0] in_shot   = '0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic        cfg_sel   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [4:0]  bist_fail;
  logic        scan_out;

  always #4.237 core_clk = !core_clk;

  ttm_beam #(
    .GATES (GATES)
  ) dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .in_word      (in_word),
    .in_valid     (in_valid),
    .in_shot      (in_shot),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .bist_en      (1'b0),
    .bist_addr    (9'd0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_pattern (2'd0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out),
    .beam_id      (2'd2)
  );

  // ----------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------

  int          errors = 0;
  logic [31:0] seed   = 32'h6B3D_90A5;

  function automatic logic [31:0] random32();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  // Uniform in [low, high], from the upper bits of the generator
  function automatic int pick(input int low, input int high);
    return low + int'(random32() >> 8) % (high - low + 1);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  task automatic cfg_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(posedge core_clk);
    #1;
    cfg_sel   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles    = 0;
    do begin
      @(posedge core_clk);
      #1;
      cycles++;
    end while (!cfg_ack && cycles < 40);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for 0x%03h", addr));
    end
    rdata = cfg_rdata;
    @(posedge core_clk);
    #1;
    cfg_sel = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  // ----------------------------------------------------------------
  // Words
  // ----------------------------------------------------------------

  logic [20:0] coarse = 21'd1000;

  task automatic send_word(input logic [1:0] kind, input logic [1:0] channel, input logic [6:0] fine);
    in_valid = 1'b1;
    in_word  = {kind, channel, coarse, fine};
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
    in_word  = random32();
  endtask

  task automatic send_marker(input int shot);
    coarse  = coarse + 21'(pick(200, 600));
    in_shot = 32'(shot);
    send_word(2'b01, 2'd0, 7'(pick(0, 127)));
  endtask

  task automatic send_hit();
    coarse = coarse + 21'(pick(4, 60));
    send_word(2'b00, 2'(pick(0, 3)), 7'(pick(0, 127)));
  endtask

  // ----------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------
  // Both records and bounds are taken in full shot order as
  // {shot[31:0], tof, in_gate}. A record carries shot[31:8] in
  // [55:32], a bound in [56:33], with the key in [31:0] for both.
  // The order wraps with the shot number, because a bound may lie
  // behind shot 0.

  int          cycle           = 0;
  logic [1:0]  ready_before    = '0;
  logic        stall_over      = 1'b0;
  int          records         = 0;
  int          records_early   = 0;
  logic        bound_seen      = 1'b0;
  logic [55:0] bound_largest   = '0;
  logic [55:0] bound_stall     = '0;
  logic        violation       = 1'b0;
  logic [55:0] violation_key   = '0;
  logic [55:0] violation_bound = '0;
  int          violation_cycle = 0;

  function automatic logic below(input logic [55:0] a, input logic [55:0] b);
    logic [55:0] difference;
    difference = a - b;
    return difference[55];
  endfunction

  function automatic string order_text(input logic [55:0] order);
    return $sformatf("shot %0d TOF %0d", $signed(order[55:24]), order[23:1]);
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (rst_n && rec_valid) begin
      logic [55:0] order;
      order = {rec_data[55:32], rec_data[31:0]};
      if (stall_over && records == records_early) begin
        bound_stall = bound_largest;
      end
      records++;
      if (!stall_over) begin
        records_early++;
      end
      if (!ready_before[1]) begin
        fail($sformatf("record %s without a credit two cycles before", order_text(order)));
      end
      if (rec_data[63:62] != 2'b00 || rec_data[61:60] != 2'd2 || rec_data[57:56] != 2'b00) begin
        fail($sformatf("record 0x%016h with wrong type, beam or zero bits", rec_data));
      end
      if (bound_seen && below(order, bound_largest) && !violation) begin
        violation       = 1'b1;
        violation_key   = order;
        violation_bound = bound_largest;
        violation_cycle = cycle;
      end
    end else if (rst_n && !rec_data[32]) begin
      logic [55:0] order;
      order = {rec_data[56:33], rec_data[31:0]};
      if (rec_data[63:57] != '0) begin
        fail($sformatf("bound 0x%016h with upper bits set", rec_data));
      end
      if (!bound_seen || below(bound_largest, order)) begin
        bound_seen    = 1'b1;
        bound_largest = order;
      end
    end
    ready_before = {ready_before[0], rec_ready};
  end

  initial begin
    wait_cycles(CYCLE_LIMIT);
    $display("FAIL tb_beam_stall: timeout after %0d cycles, %0d records, largest bound %s", CYCLE_LIMIT, records,
             order_text(bound_largest));
    $finish;
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] hits_written;
  logic [31:0] discarded;
  int          last_shot;
  int          held;
  string       figures;

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // Reset and set-up
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(3);
    for (int a = 0; a < 512; a++) begin
      reg_write(10'h200 + 10'(a), random32() >> 16);
    end
    reg_write(10'h004, 32'd1000);
    reg_write(10'h005, 32'd70000);
    reg_write(10'h006, 32'd300);
    reg_write(10'h007, 32'd123456);
    reg_write(10'h003, 32'd5000);
    reg_write(10'h002, 32'd1023);
    reg_write(10'h000, 32'h1);
    wait_cycles(4);

    // Three shots of hits
    for (int shot = FIRST_SHOT; shot < FIRST_SHOT + 3; shot++) begin
      send_marker(shot);
      for (int i = pick(30, 60); i > 0; i--) begin
        wait_cycles(pick(0, 2));
        send_hit();
      end
    end

    // A marker every two cycles, a hit after one in five. The stall
    // ends 256 or more shots after the first marker, and before the
    // epoch that starts at shot 384, so that records of shots below
    // FIRST_SHOT + 256 are still held and not yet discarded.
    last_shot = FIRST_SHOT + pick(256, 336);
    for (int shot = FIRST_SHOT + 3; shot <= last_shot; shot++) begin
      send_marker(shot);
      if (pick(0, 4) == 0) begin
        send_hit();
      end else begin
        wait_cycles(1);
      end
    end
    wait_cycles(20);

    // Credit again, then flush the last records out
    rec_ready = 1'b1;
    wait_cycles(2);
    stall_over = 1'b1;
    wait_cycles(400);
    reg_write(10'h000, 32'h3);
    status = '0;
    for (int i = 0; i < 200 && !status[0]; i++) begin
      reg_read(10'h001, status);
    end
    if (!status[0]) begin
      fail("beam never drained");
    end
    wait_cycles(10);

    // Every hit written either left or was discarded
    reg_read(10'h010, hits_written);
    reg_read(10'h017, discarded);
    if (int'(hits_written) != records + int'(discarded)) begin
      fail($sformatf("%0d hits written, %0d records left and %0d discarded", hits_written, records, discarded));
    end

    held = records - records_early;
    if (records_early != 0) begin
      fail($sformatf("%0d records left during the stall", records_early));
    end
    if (held == 0) begin
      bound_stall = bound_largest;
      fail("no record left after the stall");
    end else if (held < HELD_LEAST) begin
      fail($sformatf("only %0d records held across the stall", held));
    end

    // Summary
    figures = $sformatf("%0d records after the stall (%0d hits, %0d discarded), last shot %0d, largest bound %s in the stall, %s in all",
                        held, hits_written, discarded, last_shot, order_text(bound_stall), order_text(bound_largest));
    if (violation) begin
      figures = $sformatf("%s, first violation record %s at cycle %0d below bound %s", figures, order_text(violation_key),
                          violation_cycle, order_text(violation_bound));
    end else begin
      figures = {figures, ", no violation"};
    end
    if (errors != 0) begin
      figures = $sformatf("%s, %0d other errors", figures, errors);
    end
    if (errors == 0 && !violation) begin
      $display("PASS tb_beam_stall: %s", figures);
    end else begin
      $display("FAIL tb_beam_stall: %s", figures);
    end
    $finish;
  end

endmodule
